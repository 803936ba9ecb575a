Trial clock tree and global route
=================================

This run took the trial netlist of commit 675ce0e (TAPS 32, chains not yet stitched) through the clock tree and into global routing in a build of its own, with the clock-tree and routing stages of the flow (flow/post_cts.tcl, flow/clock_trunks.tcl, flow/route_global.tcl). It decided what the routing work must fix next. No detailed route, GDS or sign-off run came out of it.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS / TNS, slow (ns)
     - hold (ns)
     - note
   * - placement with repair
     - 21 min
     - -0.644 / -33.8
     -
     - 53% utilization
   * - clock tree, before repair
     - 18 min in all
     - -1.892 / -96.8
     - -0.836
     - 57% utilization
   * - clock tree, after repair
     -
     - -0.809 / -56.8
     - +0.025
     - 652 rebuffer cells removed from chains
   * - global route
     - 10.5 min, twice
     -
     -
     - stopped, overflow over the SRAM column not converging

The clock tree meets its structure: 710 trunk nets carry the double width and spacing rule, 1,038 leaves, every clock net at 8 loads or fewer after three nets left at 16 were split. The clk registers sit at 3.0 to 3.9 ns of latency (about 0.6 ns of skew), and the SRAM clock pins at 3.63 to 3.85 ns, inside the register spread. The tree builder added 142 delay buffers to balance gated and ungated branches, and the clock gates' own clock pins arrive 1.3 to 3.3 ns early, which takes time from the enable paths. The first repair after the tree strung 35 rebuffer cells in series on one update-lane path, so the repair now removes such chains and repairs again without buffering.

``make clock-figures`` on a snapshot of that clock-tree database (parasitics estimated from placement, latency midway between early and late arrival with the SDC's derates, rise edge):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk registers (4,775): latency min / mean / max (ns)
     - 3.148 / 3.350 / 3.709
     - 1.525 / 1.703 / 1.843
   * - clk registers: skew (ns)
     - 0.561
     - 0.317
   * - clk SRAM clock pins (8): latency min / mean / max (ns)
     - 3.461 / 3.540 / 3.669
     - 1.699 / 1.747 / 1.802
   * - ring_clk registers (449): latency min / mean / max (ns)
     - 0.961 / 1.134 / 1.197
     - 0.423 / 0.514 / 0.559
   * - ring_clk registers: skew (ns)
     - 0.236
     - 0.136

Utilization on that database: core 2,630,535 um2, standard cells 930,983 um2 (61,899 cells), macros 566,799 um2, 56.9%. The padding count was 0 on it; the trunk and reserved-track counts were not judged, as it has no wires.

Global routing overflowed over the SRAM column:

.. code-block:: text

   Metal2     Vertical       579233        190248          67.16%
   Metal3     Horizontal     684455        328255          52.04%
   Metal4     Vertical       422394        340237          19.45%
   Metal5     Horizontal     488380        407330          16.60%
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_6_0__094676_
   [INFO GRT-0102] Start extra iteration 5/30
   Command terminated by signal 15

- In the first attempt 98 of the 128 bus port buffers, and hold delay cells on smp_data, had been placed in the SRAM pin channels, so their wires crossed the macros upright. They were moved east of the column at their pins' height (253 cells), which flow/post_cts.tcl now does.
- The second attempt still overflowed in about 8,000 routing cells over the column and almost none east of it. The bus and sample nets detour upright over the macros instead of running on Metal5 along the bands. The routes came out the same with all Metal5 reserved-track blockages deleted, and with the SRAM's Metal4 obstructions deleted, so the cause is not yet found. The SRAM LEF has no Metal5 obstruction, which leaves the grid's Metal5 straps over the macros and the router's model of the bands as the next suspects.
- Under congestion the router dropped the double-width rule from 7 trunk nets (GRT-0273). This must be checked again once the overflow is gone.

Not run: detailed routing, antenna repair, fill, the final database, GDS, the hand-off views at the final database, the manufacturability counts on wires and the sign-off run. The figures are from TAPS 32 and from before the RTL timing fixes of commits 6d5b7b7 and a735f81.
