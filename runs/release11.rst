Release run 1.1
===============

Release 1.1 is made from the closure's best routed database as it stood at the start of the session of 24 December 2026: the flow of commit b13a02a, which is run r10's flow with the ECO stage of run e5. Release 1.0 (commit 640ae8b, run release3, "Release run 1.0") was made before the closure's runs r6 to e5 and without the ECO stage. The block is not signed off in either.

What was run
------------

Run rel1: ``make signoff FSE_THREADS=8`` in a clean clone of b13a02a with an empty build folder, on this machine (15 cores, 47 GB), from 01:58:36 to 04:10:50 UTC on 24 December 2026 (2 hours 12 minutes). Two ECO runs of 3 threads each (e6a and e6b, runs/closure.rst) shared the machine until 03:10 UTC, and run r11 from 03:22 UTC. make exited with 2, and only because count-rules exits non-zero while the clock trunk count is above zero (below); every other target passed.

The flow is deterministic at a pinned thread count: the ECO stage of rel1 read ``ECO: before, setup -0.897 ns, hold -0.054 ns`` and ended ``ECO: after, setup -1.235 ns, hold -0.092 ns``, as e5 did, and rel1's final netlist (6_final.v) and DEF (6_final.def) have the same SHA-1 as e5's. The abstract LEF and the slow Liberty model have the same SHA-256 as e5's. The database files (6_final.odb) and the GDS differ by SHA-1; we did not compare them further. The layout picture of e5, runs/fse_e5.png, is therefore the picture of the release database.

Stages
------

From the stage logs of rel1 (``make stage-times``), in minutes:

.. list-table::
   :header-rows: 1

   * - stage
     - since the stage before
   * - synthesis, outline, floorplan, power grid
     - 1.5
   * - global placement, resizing, detailed placement and its repair
     - 11.3
   * - clock tree and repair
     - 9.5
   * - global route
     - 3.5
   * - detailed route with antenna rounds
     - 30.9
   * - ECO stage on the routed database
     - 37.2
   * - fill, final database, report and GDS
     - 3.4
   * - views (both Liberty corners, each in a session of its own, and both mode SDCs)
     - 1.4
   * - sign-off run (8 jobs) and the project's scripts alongside
     - 33.6 (03:37 to 04:10 UTC; DRC 2,009 s of it)

Sign-off
--------

``signoff run signoff/fse.toml`` of rel1 (in ``make signoff``, 8 jobs) ended:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 131 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold22645/X 327.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold22645/X 327.3 fF (at most 300)
   OPEN  slack        25 of 30 items passed, 133 s
           fail setup/func/slow_1p08V_125C: -1.2352 ns (at least 0), u_sequencer.word[2]$_SDFFE_PP0P_/Q to u_sequencer.rd_half$_SDFF_PP1_/D; 242 of 10697 endpoints miss, by 78.34 ns in all
           fail hold/func/typ_1p20V_25C: -0.02903 ns (at least 0), smp_data[9] to u_sample_writer.wr_data[9]$_DFF_P_/D; 6 of 10523 endpoints miss, by 0.1172 ns in all
           fail hold/func/fast_1p32V_m40C: -0.077202 ns (at least 0), smp_data[9] to u_sample_writer.wr_data[9]$_DFF_P_/D; 27 of 10523 endpoints miss, by 0.8183 ns in all
           fail hold/shift/typ_1p20V_25C: -0.02903 ns (at least 0), smp_data[9] to u_sample_writer.wr_data[9]$_DFF_P_/D; 6 of 14655 endpoints miss, by 0.1172 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.077202 ns (at least 0), smp_data[9] to u_sample_writer.wr_data[9]$_DFF_P_/D; 27 of 14655 endpoints miss, by 0.8184 ns in all
   PASS  drc          3 of 3 items passed, 2009 s
   PASS  lvs          10 of 10 items passed, 673 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN fse (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every group not shown passed (design, size, structure, bench, crossings, equiv, antenna, placement, parasitics, corners, coverage, grid, constrained, clocks, exceptions, sdc, macros, power, routing, ir, gatesim, mutants, rtl, goals). The lock was not compared in this run, since the clone stood outside the project's own folder (``N/A lock: there is no ../shared/lock``); ``signoff lock`` in the project's checkout compares it. The record passes, since runs/signoff.csv holds e5's figures, which are this database's.

Under the release bars
----------------------

``signoff run signoff/fse.toml --release -j 7 --out build/signoff_release`` in the same checkout, on rel1's database, from 04:23:27 to 04:38:50 UTC (run r11 used the other 8 cores):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 152 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold22645/X 327.3 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst hold22645/X 327.3 fF (at most 300)
   FAIL  slack        25 of 30 items passed, 154 s
           fail setup/func/slow_1p08V_125C: -1.2352 ns (at least 0), u_sequencer.word[2]$_SDFFE_PP0P_/Q to u_sequencer.rd_half$_SDFF_PP1_/D; 242 of 10697 endpoints miss, by 78.34 ns in all
           fail hold/func/fast_1p32V_m40C: -0.077202 ns (at least 0), smp_data[9] to u_sample_writer.wr_data[9]$_DFF_P_/D; 27 of 10523 endpoints miss, by 0.8183 ns in all
           (and the same hold misses at the typical corner and in shift as above)
   SIGNOFF FAIL fse (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the two open groups fail with the figures of the sign-off run. Routing and clocks, which failed under the release bars in release 1.0, pass. Release 1.1 is therefore not signed off.

Project scripts
---------------

From the log of rel1 (``make -k reset-sim scan-sim count-rules count-rules-bad clock-figures integration-trial integration-trial-bad`` on the final database):

- Four-state reset: ``RESET PASS: 472 checks, no unknown control output``; the damaged copy is refused.
- Scan shift: ``scan: 8 passed, 0 failed``; the netlist with two links swapped is refused.
- Counts: ``count: clock_trunk_below_metal4 2753``, ``count: reserved_track_wires 0``, ``count: abutting_padded_cells 0`` (``count_rules: 6_final.odb has 1 counts above zero and 0 not judged``, so count-rules exits non-zero); count-rules-bad raises each count on its damaged copy (2767, 1, 3).
- Clock figures at the slow corner, routed and extracted: ``clk`` registers 2.924 to 3.278 ns (mean 3.002 ns, skew 0.354 ns), SRAMs 3.025 to 3.160 ns (skew 0.135 ns), ``ring_clk`` registers 0.930 to 1.128 ns (skew 0.198 ns); at the fast corner ``clk`` skew 0.275 ns, SRAMs 0.113 ns and ``ring_clk`` 0.100 ns.
- Integration trial: all 14 checks pass on the release views (pin order 370 shapes, abstract, bus alignment of 129 bits across the 10.56 um channel, supply pins, 7 chip nets on reserved tracks, channel routes of 39 nets, views unchanged in each session, bus chain setup 3.154 ns and hold 0.525 ns at worst, port budgets at both corners), and each damaged copy is refused, abutment among them.
- Worst paths: the same as e5's, runs/e5_paths.txt.
