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
   * - place-rtl-fixes
     - a735f81
     - 24
     - -0.180
     - -2.69
     - filter accumulator with a registered carry at bit 12; multiplier stage 2 as one carry-save sum; scan chains stitched
   * - place-grt-fix
     - a7e152c
     - 24
     - -0.168
     - -4.26
     - SRAM Metal4 obstructions laid as block blockages, so the placer's routing estimate sees Metal5 over the column (its overflow 695 to 74)

Figures of place-taps24: die 1290.24 x 2056.32 um, core 1270.08 x 2033.64 um (2.58 mm2, 1.60:1), 57,893 standard cells and 8 SRAMs placed, design area 1,372,908 um2, 53% utilization (40% standard cells alone).

The worst path of place-taps24 is the odd filter lane's 32-bit accumulator:

.. code-block:: text

   Startpoint: u_filter_lane_odd.sum_im[1]$_DFF_P_
   Endpoint: u_filter_lane_odd.sum_im[31]$_DFF_P_
     7.089   data arrival time
     6.565   data required time
    -0.523   slack (VIOLATED)

The path runs through about thirty alternating nand2 and nand3 cells, a ripple carry, although synthesis maps every adder's carry logic to a Kogge-Stone network. ABC maps against a target of the 7,140 ps period with no wires, setup or uncertainty, so it recovers area on paths that it sees as fast enough. The next paths are the filter multipliers' second stage (-0.41 ns) and the tracker's shared multiplier (-0.33 ns).

The accumulator and the multipliers' second stage were fixed in the RTL, with no result bit and no loop budget changed (commits 6d5b7b7 and a735f81). The lane keeps its 32-bit sum as a 12-bit low part, a registered carry and a 20-bit high part, and the lane-sum stage forms the high sum for each of the three possible carries at once. The multiplier's second stage adds all partial products and the rounding constant in one expression, so synthesis builds one carry-save tree and one carry chain. Placed alone, the accumulator change with the carries added in series in the lane sum gave -0.685 ns, so the carry-select form replaced it.

Figures of place-rtl-fixes (the committed state): die 1286.40 x 2048.76 um, core 1266.24 x 2026.08 um (2.57 mm2, 1.60:1), 46,876 cells at synthesis without ABC buffers, 56,140 standard cells and 8 SRAMs placed, design area 1,359,113 um2, 53% utilization. Eight scan chains (seven of 641 or 642 flops on clk, one of 449 on ring_clk) shift clean in ``make scan-sim``, the padding count is 0, and ``signoff --early`` passes lock, sdc, constrained and exceptions.

.. code-block:: text

   slack_ns from_unit        to_unit          startpoint -> endpoint
   -0.180   u_lms_lane_odd   u_lms_lane_odd   u_lms_lane_odd.u_multiplier.re_re_low[7]$_DFF_P_/Q -> u_lms_lane_odd.u_multiplier.product_re[3]$_DFF_P_/D
   worst slack max -0.180
   tns max -2.692

place-grt-fix repeats the placement with the SRAM obstructions of the global-route diagnosis (commit a7e152c): WNS -0.168 ns, TNS -4.26 ns, 56,124 standard cells, 53% utilization, eight chains shift clean, padding count 0. Its picture is runs/fse_placed.png.

Still open: the worst path is now the update lane's multiplier second stage (-0.168 ns), within the target of -0.36 ns but not met at zero. No clock tree, routing or extraction is in these figures, and the SRAM views are the kit's, used as given. Hold is not repaired before the tree (-0.62 ns at the SRAM inputs with ideal clocks).
