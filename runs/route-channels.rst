Global route: SRAM channels and the rows below the column
=========================================================

The global route of run cts-current (commit c042e2c) had not converged after 131 extra iterations. We looked for the cause on that database and on four placements that followed, each routed in a session of our own with the router settings of flow/fastroute.tcl, 6 threads, and five extra iterations unless stated (``global_route -allow_congestion``), so that each run ends and leaves a congestion report. Runs are named by the change they tried.

Channels full of logic
----------------------

On the database of cts-current (run grt-channels-diag) the overflow after five extra iterations was 2,964, horizontal at the channel mouths (x 500 to 600 um) and upright over the macros, where the Metal4 blockages leave the router nothing:

.. code-block:: text

   Metal4          331012        109938           33.21%             0 /  4 / 2289
   Metal5          474005         98040           20.68%             4 /  1 / 524
   Total          1307944        459742           35.15%             7 /  6 / 2972

Each 80 um channel held 883 to 968 cells, 481 to 615 nets left each channel, and 406 nets had pins in more than one channel. A routing cell at a mouth (7.2 um tall) offers about 18 horizontal resources, so a mouth has about 200, while the SRAM pins that are not tied (DOUT, DIN, ADDR, clock and enables, 107 a macro) bring about 200 nets to each mouth alone.

Change (run chan): channels of 140 um and a soft placement blockage over each, so that the global placer keeps logic out and only ties and repair buffers are legalized there. The channels then held ties and a few buffers, but the overflow rose to 4,813, all upright over the column. The sample port buffers were legalized into the rows below the column (smp_data[22] at (13, 232) um) and logic was split between the rows below and above it, for example a buffer at (36, 194) driving a gate at (41, 1831).

Band pins and the rows above and below the column
-------------------------------------------------

Change (run anchor): the bus and sample input pins are shown at the column's east edge during global placement and put back on the die edge afterwards, and port buffers in the column are moved east of it before legalization. Overflow 3,960. 7,890 cells still stood west of the column's east edge, 3,873 below the column and 4,017 above it, and the worst nets joined the two groups (net15818 from (123, 35) to (124, 1827) um).

Change (run north): the column is flush with the north core edge, so that only the rows below it remain, and the test pins stand east of the column on the north edge. One buffer is laid at each channel mouth for every net that is shared between channels (144 buffers on 72 nets). Overflow 4,383 after five extra iterations, and 293 after 60:

.. code-block:: text

   Metal4          330732        135350           40.92%             1 /  2 / 227
   Metal5          474431        126271           26.62%             2 /  1 / 57
   Total          1308249        554533           42.39%             4 /  4 / 293
   [INFO GRT-0018] Total wirelength: 5155480 um

The router went round the column's east end, at the cost of 14% more wire. The flow's own global route on this placement did not converge either: it restarted after 30 iterations with 427 left, and reached 509 after 20 more, so we stopped it. What was left sat around the lowest channel. The cells on the SRAM pins of the lower pairs had gone to the rows below the column, because the placer measures the distance to a pin straight across the macros.

SRAM interface cells at the channel mouths
------------------------------------------

The placer's exclusive regions were tried first, one at each mouth, and the placer diverged at once (GPL-0304). It counted the channels' blockages (343,000 um2) into the fixed area of each region, and reported a utilization of -0.665% for a region of 3,175 um2.

Change (run anchors): the cells one net away from a pair's signal pins (134, 134, 86 and 134 cells, ties and cells shared between pairs aside) are fixed in rows at their channel's mouth during global placement and released afterwards. Global route of the global placement, 30 extra iterations:

.. code-block:: text

   Metal2          184624        102286           55.40%             0 /  2 /  5
   Metal3          318462        128342           40.30%             2 /  0 /  3
   Metal4          330732        108180           32.71%             0 /  2 / 14
   Metal5          474431         64582           13.61%             1 /  0 /  1
   Total          1308249        403390           30.83%             3 /  4 / 23
   [INFO GRT-0018] Total wirelength: 3744086 um

.. list-table::
   :header-rows: 1

   * - run
     - database
     - extra iterations
     - overflow
     - wire (um)
   * - grt-channels-diag
     - cts-current, clock tree
     - 5
     - 2,964
     - 4,420,036
   * - chan
     - placed
     - 5
     - 4,813
     - 4,854,909
   * - anchor
     - placed
     - 5
     - 3,960
     - 4,568,191
   * - north
     - placed
     - 5 / 60
     - 4,383 / 293
     - 4,526,582 / 5,155,480
   * - anchors
     - global placement
     - 30
     - 23
     - 3,744,086
   * - anchors2
     - global placement
     - 30
     - 0
     - 3,692,484

The write data register (48 flops) drives the macros of all four pairs, so it was not among these cells, and the flow's global route of run anchors still found 721 left after 40 iterations, upright over the lowest pair: the register and the placer's buffers on its nets stood in the rows below the column (u_sample_writer.wr_data[17] at (338, 26) um). Four scan pins also stood above the column, where the stitching put each one over its chain's end.

Change (run anchors2): cells on the pins of several pairs are fixed at the mean height of their channels' mouths (48 cells), nets driven by a tie are left out of the count, and the scan pins are held east of the column. Global route of the global placement, 30 extra iterations:

.. code-block:: text

   Metal2          184624        104338           56.51%             0 /  0 /  0
   Metal3          318462        122415           38.44%             0 /  0 /  0
   Metal4          330732        107589           32.53%             0 /  0 /  0
   Metal5          474431         62268           13.12%             0 /  0 /  0
   Total          1308249        396610           30.32%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3692484 um

Clock gate enables
------------------

The clock tree of run north met hold and missed setup by 0.284 ns, on the enables of the engine and soft output clock gates. A gate takes its clock 2.2 ns before the registers that launch its enable (1.578 against 3.767 ns), and the enable came from the core reset synchronizer through a nand2_1 driving 243 fF (2.3 ns). repair_timing left that path as it was over 400 passes. flow/gate_enables.tcl takes the strongest cell of each slow stage on the worst path into a failing gate, or adds a buffer where there is none. On that database it changed four cells and the engine gate's enable went from -0.284 to +2.002 ns.

The flow's global route
-----------------------

The flow's global route of run anchors2 still overflowed by 7,034 after 40 iterations, on two trunk nets over the lowest pair (delaynet_52_clk from (269, 497) to a buffer at (276, 644) um). The tree builder had placed buffers in the channels, which the soft blockages do not close to legalization, and trunks route on Metal4 and Metal5 only. flow/route_global.tcl now moves each clock buffer that stands in a channel to the channel's mouth (41 buffers) before routing. The route then converged (run grt-anchors2):

.. code-block:: text

   Metal2          184624        114135           61.82%             0 /  0 /  0
   Metal3          318462        148210           46.54%             0 /  0 /  0
   Metal4          330732        129680           39.21%             0 /  0 /  0
   Metal5          474431         66502           14.02%             0 /  0 /  0
   Total          1308249        458527           35.05%             0 /  0 /  0

Antenna repair on the global routes went from 322 violations to 0 with 7 diodes. Our own repair after the stage then stopped with ``[ERROR EST-0104] inconsistent parasitics state``. With the stage's own repair instead (run grt-stage-repair), repair_timing ran 26 minutes and left setup at -0.921 ns (TNS -140.1 ns) in the even LMS lane's multiplier, and the incremental route after it ended with ``[ERROR GRT-0116] Global routing finished with congestion``. The flow now repairs timing after the tree only. Detailed routing of this database was started and stopped when the session ran out of time, so there is no routed database yet.

Timing after the tree (run anchors2): setup -0.619 ns, TNS -23.0 ns, hold +0.050 ns after 399 hold buffers. The worst paths are the second stage of the even LMS lane's multiplier (the carry chain of one carry-save sum, plus saturation and the shift, with 0.36 ns of clock skew against it) and the even filter lane's sum into the phase tracker's operand registers.

Not checked
-----------

- The diagnostic sessions routed without the flow's repair and read no SDC, so they routed clock nets as signals.
- The flow SDC bound for scan_en (flow/fse_flow.sdc) was checked only by a timing report on the database of cts-current: scan_en into a ring flop took 7.367 ns against 39.646 required, and the hold check from scan_en remained.
