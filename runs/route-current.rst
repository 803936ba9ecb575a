Clock tree and global route of the current netlist
==================================================

This run took place-grt-fix (commit a7e152c, TAPS 24, RTL timing fixes, SRAM obstructions as block blockages, stitched scan) through the clock tree and into global routing with ``make flow-global-route``. It was stopped in global routing because the overflow did not converge within the time of this work.

Clock tree and repair (flow/post_cts.tcl, with the SDC read again after the tree):

.. code-block:: text

   repair_timing ... -setup -sequence unbuffer,sizeup,swap,clone,split -verbose
       final |      10 |     334 |       97 |      0 |   222 |    +0.1% |   -0.567 |       -8.3 |     -197.5 |    543 | u_ring_regs.holding_config\[41\]$_DFF_P_/SCE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 424 hold buffers.
   [INFO RSZ-0033] No hold violations found.

- Setup after the tree is -0.567 ns (TNS -8.3 ns), and hold meets its 0.05 ns margin after 426 hold buffers. 58,079 standard cells, 55.8% utilization.
- The worst setup endpoints are the scan enables (SCE) of ring-domain flops. ``scan_en`` is timed on ``clk`` in ``func``, so its paths into ``ring_clk`` flops fall under the one-period bound of the clk-to-ring_clk crossings. This is a constraint question to settle next (``scan_en`` is static in functional use), not a functional path.

Global route: Metal5 resources over the die rose to 573,567 (488,380 before the obstruction fix), as the diagnosis expected:

.. code-block:: text

   Metal2     Vertical       560885        184299          67.14%
   Metal3     Horizontal     664275        318628          52.03%
   Metal4     Vertical       410546        331012          19.37%
   Metal5     Horizontal     573567        474005          17.36%
   [INFO GRT-0101] Running extra iterations to remove overflow.

The router ran 131 extra iterations, in more than one round of 30, and dropped the double-width rule from 11 clock nets under congestion (GRT-0273), without reaching zero overflow. The run was stopped, so no congestion report or overflow figure was written.

Next: the overflow left over the SRAMs comes from nets between the pin channels (placement buffers in one channel driving gates in another), which must go round the east end of the column; keep such nets' cells east of the column or give the channels soft blockages, then route again. Not run: detailed routing, GDS, views, the routed counts and the full sign-off run.
