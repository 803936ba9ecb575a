Trial placement at 140 MHz
==========================

The whole RTL is placed on its designed floorplan with ``make flow-place``: SRAM column of four mirrored pairs on the west edge, own track grid and reserved-track blockages, the project's power grid, scan flops swapped in before the grid, clock gates from synthesis, padding of one site on each side of every padded master, timing-driven global placement, repair and detailed placement. Timing is at the slow corner (1.08 V, 125 C) in ``func`` with ideal clocks, 5% derates and 0.21 ns setup uncertainty, as the flow reports it after its own setup repair (fse_placed_timing.rpt).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAPS
     - WNS (ns)
     - TNS (ns)
     - what changed
   * - place-repair-chains
     - 9adabc2
     - 32
     - -1.71 to -1.10
     -
     - repair's chains of rebuffer cells removed (the worst path ran through about 40), second repair pass without buffering
   * - place-timing-driven
     - eda188a
     - 32
     - -2.95 to -0.73
     - -275 to -27
     - timing-driven global placement; the worst paths had long wires into the multiplier registers
   * - place-base
     - 57f0a24
     - 32
     - -0.658
     - -38.6
     - tracker error saturation and operand registers moved in the RTL
   * - place-taps24
     - 5898812
     - 24
     - -0.523
     - -13.1
     - TAPS 24, error saturated from the low bits of the rounded sum

Figures of place-taps24: die 1290.24 x 2056.32 um, core 1270.08 x 2033.64 um (2.58 mm2, 1.60:1), 57,893 standard cells and 8 SRAMs placed, design area 1,372,908 um2, 53% utilization (40% standard cells alone).

The worst path of place-taps24 is the odd filter lane's 32-bit accumulator:

.. code-block:: text

   Startpoint: u_filter_lane_odd.sum_im[1]$_DFF_P_
   Endpoint: u_filter_lane_odd.sum_im[31]$_DFF_P_
     7.089   data arrival time
     6.565   data required time
    -0.523   slack (VIOLATED)

The path runs through about thirty alternating nand2 and nand3 cells, a ripple carry, although synthesis maps every adder's carry logic to a Kogge-Stone network. ABC maps against a target of the 7,140 ps period with no wires, setup or uncertainty, so it recovers area on paths that it sees as fast enough. The next paths are the filter multipliers' second stage (-0.41 ns) and the tracker's shared multiplier (-0.33 ns).

Still open: WNS misses the target of -0.36 ns by 0.16 ns. No clock tree, routing or extraction is in these figures, and the SRAM views are the kit's, used as given. Hold is not repaired before the tree (-0.62 ns at the SRAM inputs with ideal clocks).
