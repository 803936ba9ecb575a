First full pass: detailed route, GDS and sign-off
=================================================

Run full is the flow of commit 39b6cb6 from synthesis to detailed routing on a clean build folder, 8 threads. Synthesis, floorplan, placement and the clock tree gave the same figures as run anchors2 (setup -0.619 ns, TNS -23.0 ns and hold +0.050 ns after the tree), so the flow repeats exactly at a fixed thread count. Stage times:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis and floorplan
     - 1.6
   * - global placement, resizing, detailed placement and its repair
     - 11
   * - clock tree and repair
     - 14
   * - global route (overflow 0 after 11 extra iterations, 394 antenna diodes)
     - 2.8
   * - detailed route with five rounds of antenna repair
     - 43
   * - fill, final database, extraction and GDS
     - 3

Detailed route
--------------

The router ended with 9 markers after 64 iterations, and 29 after the last antenna round, all shorts on four nets:

.. code-block:: text

   violation type: Short
       srcs: net:net19252 net:VDD
       bbox = (499.5800, 529.8950) - (499.7800, 538.1650) on Layer Metal4
   violation type: Short
       srcs: obstruction:  net:net19252
       bbox = (414.2200, 510.6200) - (414.4200, 510.8200) on Layer Metal5

net19252 is a placement repair buffer at (389, 472) um, below the column, driving A_DIN[28] of SRAMs 0 and 4 in the lowest channel. Its guides ran up across SRAM 0 on Metal4, in a gap of the macro's Metal4 obstructions where its supply pins lie, because the global router counted free tracks there. The ECO stage (flow/eco.tcl) now blocks each SRAM's whole outline on Metal4, moves the cells of SRAM pin nets from below the column to its east edge, and routes again. This is design review item C11.

First sign-off run
------------------

The final database without the ECO (variant noeco, the run-full database with the flow's fill and finishing stages) went through `signoff run signoff/fse.toml -D variant=noeco` in 24 min 40 s with 6 jobs. Every check ran:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 434 s
   PASS  ir           2 of 2 items passed, 582 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  gatesim      24 of 24 items passed, 717 s
   PASS  drc          3 of 3 items passed, 1474 s
   FAIL  macros       6 of 7 items passed, 178 s
   FAIL  electrical   7 of 19 items passed, 202 s
   FAIL  slack        22 of 30 items passed, 204 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fse (not signed off): 26 passed; failed: macros, slack, electrical, record

The router's checker in sign-off found no marker where the router had left 29. Its shorts were against the macro pins and the reserved-track blockages, which sign-off does not count as metal. The kit's DRC deck and LVS passed on the GDS.

The misses and what was done:

- macros: the layout is made with the flow's copy of the SRAM abstract without Metal4 obstructions (design review C7), and sign-off compared it with the kit's. The configuration now names the copy.
- slack, functional setup -8.87 ns: scan_en, timed on ``clk`` into ``ring_clk`` flops and clock gates. The functional SDC now holds scan_en low (design review C12). A sign-off run of the timing checks on the same database with that SDC (``--only macros,slack,sdc,exceptions,constrained,clocks``) gave functional setup -1.576 ns at the slow corner, from u_slot_buffer.macro2[2] to u_slot_buffer.capture[45], with 220 of 10,384 endpoints missing (TNS -49.4 ns). macros, sdc, exceptions, constrained and clocks passed.
- slack, hold -0.152 ns in both modes, on scan data pins (SCD) at all three corners, 196 endpoints at the fast corner. The ECO stage repairs hold with the extracted parasitics.
- electrical: 83 pins over their slew limit at the slow corner, the worst the SRAM data inputs (A_DIN[20] 1.494 ns against 0.595 ns), and 39 pins over their capacitance limit (u_sample_writer.wr_data[23] 419.6 fF against 300 fF). The ECO stage runs repair_design on the extracted parasitics.
- record: runs/signoff.csv had no row yet; a full run with ``--record`` writes it.

Figures of this run: die 2.6355 mm2, core 2.5655 mm2, cell area 894,520 um2, 3.254 m of signal wire, 53.0 mW on the bench workload.

Own scripts on this database
----------------------------

- count-rules: clock trunk shapes below Metal4 outside pin access 2,203 (trunk nets leave their pins on Metal2 and Metal3 for 2 to 4 um before they reach Metal4), wires on reserved tracks 0, abutting padded cells 0. count-rules-bad refused its damaged copy and raised each count.
- clock-figures (slow corner): ``clk`` registers 4,491 sinks, insertion delay 2.459 to 3.176 ns (mean 2.760), skew 0.717 ns; SRAM clock pins 2.809 to 3.134 ns; ``ring_clk`` 449 sinks, 1.141 to 1.201 ns, skew 0.060 ns. Utilization 57.0% of the core. The first attempt stopped because the antenna diode on the clk port net counted as a load, and the script now skips antenna cells.
- reset-sim: 472 checks, no unknown control output; reset-sim-bad refused the damaged copy (361 unknown).

ECO stage on the routed database
--------------------------------

flow/eco.tcl ran on the run-full database (base variant, commit c6b0b68), 8 threads. With parasitics extracted from the routes and read for both corners, the flow SDC gave setup -0.935 ns and hold -0.159 ns. The stage then did the following, as its log reports:

- repair_design inserted 37 buffers on 74 nets (34 slew, 13 fanout and 27 capacitance violations);
- setup repair took 87 failing endpoints to an estimated -0.352 ns (135 buffers, 25 resized cells, 29 pin swaps);
- hold repair took 335 endpoints to +0.050 ns with 13 buffers;
- 41 cells on SRAM pin nets moved from below the column;
- the incremental global route of 766 nets ended with overflow 0.

The new detailed route of all 58,145 signal nets ended with 13 markers after 64 iterations. All are Metal5 via pads of 0.2 um against blockages at the SRAM edges, of the kind that sign-off's router check did not count on the noeco database. Antenna repair then found 82 violations and inserted 181 diodes, and each antenna round reruns the detailed route for 30 to 60 minutes. The stage had not finished when this record was written. Its final database, extracted timing and sign-off run are not in this record.

Earlier attempts at the stage, and why they stopped:

- An incremental detailed route stopped on reading back the router's own wires (DRT-1010, non-orthogonal wire, 41 nets with pin access extensions). Every wire is now routed again.
- The incremental global route stopped on congestion (GRT-0116) until it was given the flow's layer adjustments and -allow_congestion.
- repair_design stopped inside the incremental global route (GRT-0703). The incremental route now starts after the edits, and a pin of each touched net is reconnected so that the router takes the net as changed.

Trial without the generic ABC pass
----------------------------------

Synthesis ends its fine step with a generic ABC pass, which turned the Kogge-Stone prefix adders into near-ripple carry chains ahead of the Liberty mapping: the LMS multiplier's stage-2 path in the full netlist had about 30 nand stages. Without that pass (FSE_SYNTH_NOABC=1, run noabc, 4 threads), stage 2 of the multiplier alone was 1.0 ns faster, and the whole design after the tree had setup -0.259 ns and TNS -3.76 ns, against -0.619 ns and -23.0 ns. The worst paths moved to the tracker's z_data select into the soft output. The cost was 52,484 cells without ABC buffers against 46,868, cell area 764,849 against 715,891 um2, and a core of 1290.24 x 2067.66 um at 50%. Global routing did not converge: after 60 extra iterations the router dropped the trunk rule on some clock nets and started again, and it ended with overflow 36 (GRT-0116). The switch stays off.

Not checked
-----------

- Scan shift simulation on the final netlist is in the closing run below.
- The noabc trial was not routed, and its netlist was compared with the RTL only by random simulation of the multiplier.

The layout picture runs/fse_final.png is generated by ``make flow-image`` (flow/save_image.tcl) from the final database of variant noeco with FSE_IMAGE_WIRES=1.
