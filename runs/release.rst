Release run 1.0
===============

The release run is ``make signoff FSE_THREADS=8`` in a clean clone of main with an empty build folder, on this machine (15 cores, 47 GB). Run release3, at commit 640ae8b, is the release run. The runs before it, each stopped or finished by hand, are kept here, since they found what 640ae8b changed and they made the sign-off record.

What was run
------------

1. **Run release, commit 31c3e56, from nothing** (04:27:35 to 05:57:55 UTC). Synthesis to detailed route took 60 minutes. The ECO stage then repaired the routed database on extracted parasitics, and its global route did not end: with overflow left after 60 extra iterations, the global router took the double-width rule off one trunk net and began again, three times in 16 minutes, with the overflow at 33 to 51 each time (``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__091247_``, then ``clknet_0__091249_`` and ``clknet_1_1_1_clk``). We stopped it; make exited with 2.
2. **The fix.** Commit 844eba9 takes the trunk rule off for the ECO's global route and puts it back for the detailed route, and e1acbc1 adds ``make signoff-resume``, the sign-off target without its first step (the removal of the build). Between 31c3e56 and e1acbc1 only flow/eco_route.tcl, flow/signoff.mk and the run records changed.
3. **Run release resumed, the same checkout pulled to e1acbc1, ``make signoff-resume FSE_THREADS=8``** from 06:05 UTC. make found every stage up to detailed route built and ran the ECO stage again from the router's database. Its global route now ended in one pass with an overflow of 44, and its detailed route went from 21,319 violations after its first pass to 16 after its last (iteration 62, 65 minutes). The first antenna round then inserted 290 diodes, and the detailed route after it stopped at once: ``[ERROR DRT-0352] Input route guides are congested.`` make exited with 2 at 07:15:58 UTC. Nothing of the ECO's routed database was written.
4. **Run release-pre, a copy of that checkout and build** taken at 06:56 UTC, with the ECO stage marked done by hand (``touch 5_2_eco.done``), so that the router's database went to fill and the final database without the ECO, then the views, the sign-off run and the project's scripts (``make signoff-resume FSE_THREADS=4``, sign-off with 8 jobs; 06:57 to 07:29 UTC). Its log line ``flow-eco: 5_2_route.odb already holds the ECO`` is the target's message for the marker and is not true of this database. On its database we then ran ``signoff run signoff/fse.toml --record`` and ``signoff run signoff/fse.toml --release`` (below).
5. **Run release2**, a clean run of e1acbc1, was started at 06:05 UTC and stopped at 06:38 UTC in its global route, to leave the cores to run release.
6. **Commit 640ae8b** runs the ECO stage only with FSE_ECO=1, so that by default the router's database goes on to fill, as in release-pre.
7. **Run release3, the release run: ``make signoff FSE_THREADS=8`` in a clean clone of 640ae8b** from 07:36:42 UTC. Synthesis to the views took 62.6 minutes; make printed ``flow-eco: the ECO stage is off (FSE_ECO=0); 5_2_route.odb is the detailed router's database``. Its final database is the same as release-pre's: the netlist, abstract, pin order, both Liberty models and both view SDCs have the same SHA-256, the SPEF differs only in its ``*DATE`` line, and KLayout's LayoutDiff finds the two GDS equal. Its clock figures and rule report are the same too. The sign-off run and the project's scripts of release3 are below, beside release-pre's. The record run was made on release-pre's database, and the release run on both.

Stages
------

Placement, the tree and the global route gave the same figures in release, release3 and run rc on 4 threads (placed -0.185 ns, TNS -0.9 ns; after the tree -0.508 ns, TNS -3.8 ns, hold +0.050 ns; global route -1.228 ns, TNS -312.4 ns, hold -0.771 ns, overflow 0), and the detailed router's violation counts of release and release3 match pass for pass.

From the stage logs of release3 (``make stage-times``, 8 threads), in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - timed
   * - synthesis, floorplan, power grid
     - 1.6
   * - global placement, resizing, detailed placement and its repair
     - 6.7
   * - clock tree and repair
     - 6.4
   * - global route (overflow 0 after 53 extra iterations of a second round)
     - 10.4
   * - detailed route with antenna rounds (17 markers left, 2 in the final database)
     - 32.9
   * - fill, final database, report and GDS
     - 2.6
   * - views
     - 1.2
   * - sign-off run (8 jobs) and the project's scripts alongside
     - 21.3 (08:39 to 09:00 UTC; DRC 21 minutes of it)

In run release the ECO stage took 77 minutes (05:59 to 07:16 UTC) before it stopped.

ECO stage of run release
------------------------

With parasitics extracted from the routed database and the flow SDC, the stage read setup -1.211 ns and hold -0.113 ns. repair_design resized 15 cells and inserted 61 buffers, repair_timing took setup to -0.055 ns (4 endpoints, TNS -0.1 ns, worst u_soft_output.high_im[23]) with 46 cells sized up and 51 pin swaps, and hold repair inserted 354 buffers for +0.080 ns, all as estimates on the routes left in place. Legalization moved 1,412 cells. These lines are in the stage's log of the resumed run; the stopped run of 31c3e56 printed the same before-figures, cell counts and repair results.

The global route, with the trunks' double-width rule off, ended with ``Total 1307009 499084 38.19% 2 / 1 / 44`` (overflow 35 on Metal4, 8 on Metal5, 1 on Metal3), mostly in gcells over the SRAMs where Metal4 has no capacity. The detailed route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21319.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 3147.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 310.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 151.       (iteration 18)
   [INFO DRT-0199]   Number of violations = 16.        (iteration 62, the last)
   [INFO ANT-0002] Found 103 net violations.
   [INFO GRT-0015] Inserted 290 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The diodes' incremental global route left the guides congested, and the detailed router refuses congested guides on its second call. The next attempt has to end the ECO's global route with no overflow, or give the antenna rounds guides without it.

Sign-off
--------

The sign-off runs of release-pre (8 jobs, 27.5 minutes) and of release3 (8 jobs, 21.3 minutes), both ``signoff run signoff/fse.toml`` with the record of run closure0, ended with the same lines:

.. code-block:: text

   OPEN  electrical   7 of 19 items passed
   OPEN  slack        25 of 30 items passed
           fail setup/func/slow_1p08V_125C: -1.8412 ns (at least 0), u_sequencer.advance$_SDFF_PP0_/Q to u_slot_buffer.queue0[46]$_DFFE_PP_/D; 196 of 10394 endpoints miss, by 101.4 ns in all
           fail hold/func/fast_1p32V_m40C: -0.12929 ns (at least 0), u_sample_writer.wr_word[5]$_SDFFE_PP0P_/Q to u_slot_buffer.g_sram[0].u_sram.u_macro/A_ADDR[3]; 60 of 10220 endpoints miss, by 2.433 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.080345 ns (at least 0), u_soft_output.remainder[4]$_SDFFCE_PP0P_/Q to u_config_sync.status_due[27]$_SDFFE_PP0P_/SCD; 47 of 14199 endpoints miss, by 1.368 ns in all
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 412.82 ps (at most 150), u_slot_buffer.select2[3]$_SDFF_PP0_/CLK; 2 of 4945 pins over
   OPEN  routing      5 of 6 items passed
           fail rules/Short/Metal5: 2 in .../routing/violations.txt: clknet_leaf_0_clk and obstruction: ... at 339.080 771.120 um, net18913 and obstruction: ...
   PASS  drc          3 of 3 items passed, 1602 s
   FAIL  record       17 of 19 items passed
           fail excepted_endpoints: 5622, recorded as 5638 (within 0.02)
           fail setup_slack_ns: -1.8412, recorded as -2.3045 (within 0.143)
   SIGNOFF FAIL fse (not signed off): 25 passed; failed: record; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The record still held run closure0's figures. ``signoff run signoff/fse.toml --record`` (12 jobs, 07:31 to 07:51 UTC) then wrote the release database's figures to runs/signoff.csv and ended ``SIGNOFF OPEN fse (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record``: everything that fails is on a pending row. ``signoff run signoff/fse.toml --release`` (12 jobs, 07:51 to 07:59 UTC) said:

.. code-block:: text

   FAIL  electrical   7 of 19 items passed, 103 s
   FAIL  slack        25 of 30 items passed, 104 s
   FAIL  clocks       14 of 16 items passed, 209 s
   FAIL  routing      5 of 6 items passed, 320 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fse (not signed off): 26 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars the four open groups fail, with the figures of the sign-off run above. The same ``--release`` run on release3's own database, with the new record pulled into its checkout (only run records, docs and the pending rows differ from 640ae8b), ended the same way at 09:11 UTC: ``SIGNOFF FAIL fse (not signed off): 26 passed; failed: routing, slack, clocks, electrical``, with record passing. Release 1.0 is therefore not signed off.

Project scripts
---------------

From the logs of release3 and release-pre (``make -k reset-sim scan-sim count-rules count-rules-bad clock-figures integration-trial integration-trial-bad`` on the final database), which agree line for line in the figures below:

- Four-state reset: ``RESET PASS: 472 checks, no unknown control output``; the damaged copy is refused.
- Scan shift: ``scan: 8 passed, 0 failed`` (seven chains of 642 or 643 flops on ``clk``, one of 449 on ``ring_clk``); the netlist with two links swapped is refused.
- Counts (the rule report fse_rules.txt of the views): ``count clock_trunk_below_metal4 3239``, ``count reserved_track_wires 2``, ``count abutting_padded_cells 0``. count-rules exits non-zero because two counts are above zero, and that is the only failing target of the project's scripts; count-rules-bad raises each count on its damaged copy.
- Clock figures at the slow corner, routed and extracted: ``clk`` registers 2.902 to 3.359 ns (mean 3.078 ns, skew 0.457 ns), SRAMs 3.178 to 3.338 ns (skew 0.159 ns), ``ring_clk`` registers 0.921 to 1.151 ns (skew 0.230 ns); at the fast corner ``clk`` skew 0.295 ns and ``ring_clk`` 0.115 ns.
- Integration trial: all 12 checks pass on the release views (pin order 370 shapes, abstract, bus alignment of 129 bits, supply pins, 7 chip nets on reserved tracks, views unchanged in each session, bus chain setup 4.031 ns and hold 0.582 ns at worst, port budgets at both corners), and each of the 7 damaged copies is refused.
- Worst paths of the sign-off run: runs/release_paths.txt (``make signoff-paths``), the same from the sign-off runs of release-pre and release3.
