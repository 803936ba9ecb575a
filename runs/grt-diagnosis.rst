Global route over the SRAM column
=================================

This run looked for the cause of the overflow over the SRAM column that stopped the trial global route. We routed the trial clock-tree database (netlist of commit 675ce0e, TAPS 32) again in sessions of our own, with the router settings of flow/fastroute.tcl (adjustments 0.65, 0.5 and 0.15, signals on Metal2 to Metal5, clocks on Metal4 and Metal5), the tracks and reserved-track blockages stored in the database and 4 threads a session. Each change was tried first on the 283 bus and sample nets alone, then on the whole design.

What the router saw
-------------------

The trial's congestion report gives the routing cells over the column no horizontal capacity at all, in the bus band too:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:tbus_in_data[13]
   	comment: capacity:0 usage:1 overflow:1
   	bbox = (295.2000, 986.4000) - (302.4000, 993.6000) on Layer -

Metal3 is the SRAM's, so Metal5 had no capacity there either. The 283 bus and sample nets alone overflowed by 2,049. Their pins sit on free Metal5 tracks inside their bands (tbus_in_data[13] at y 1003.8 um, track 2,390 from the die edge, not a reserved one), yet tbus_in_data[13] went down to the channel at y 857 um and crossed on Metal3 (929 um of wire, 29 um of it on Metal5).

Experiments
-----------

Metal5 resources are the router's own figure (GRT-0053, before derating), for the whole die.

.. list-table::
   :header-rows: 1

   * - bus and sample nets only
     - Metal5 resources
     - Metal4 resources
     - overflow
   * - as placed
     - 488,380
     - 422,394
     - 2,049
   * - Metal5 grid shapes west of the column's east edge deleted (2,268, 164 of them SRAM straps)
     - 490,675
     - 422,394
     - 2,083
   * - SRAMs deleted
     - 587,267
     - 525,450
     - 0
   * - SRAM abstract without obstructions
     - 587,267
     - 477,664
     - 0
   * - SRAM abstract with its Metal1 to Metal3 obstructions only
     - 587,267
     - 477,664
     - 0
   * - SRAM abstract with its Metal4 obstructions only
     - 488,380
     - 422,394
     - 0
   * - Metal4 obstructions without their SPACING 0.21
     - 488,380
     - 422,394
     - 2,049
   * - Metal4 obstructions, full-height strips only
     - 488,380
     - 423,030
     - 2,044
   * - SRAM Metal4 obstructions as blockages of the block
     - 587,267
     - 423,858
     - 0

- The grid's Metal5 straps over the SRAMs are not the cause: taking every Metal5 grid shape west of the column's east edge away gave back 2,295 of Metal5 resource, and the bus routed as before.
- The SRAM abstract's Metal4 obstructions are: with them on the master, the router counts about 99,000 of Metal5 resource less, which is all the Metal5 over the column. The same 153 rectangles a macro laid as obstructions of the block instead cost Metal4 what they cost before (423,858 against 422,394) and leave Metal5 alone. We did not read the router's source; this is measured only.
- Without the Metal1 to Metal3 obstructions the bus found Metal3 free, hence no overflow in that row.
- With the blockages of the block, tbus_in_data[13] and smp_data[5] route straight on Metal5 (648 and 634 um of wire).

Whole design
------------

Both runs from the same database, with 5 extra iterations in place of 30 so that each one ends.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first passes
     - overflow, after the iterations
     - routing cells over
     - of them over the column, horizontal / vertical
     - wire (um)
     - router time
   * - as placed
     - 23,851
     - 10,840
     - 6,510
     - 2,412 / 4,095
     - 4,144,939
     - 3 min 11 s
   * - SRAM Metal4 obstructions as blockages
     - 19,126
     - 1,450
     - 1,335
     - 123 / 1,210
     - 4,089,448
     - 2 min 13 s

.. code-block:: text

   Metal2          190248        106407           55.93%             0 /  1 / 15
   Metal3          328255        136859           41.69%             2 /  0 / 44
   Metal4          341691        105106           30.76%             1 /  2 / 1258
   Metal5          485229         81870           16.87%             3 /  1 / 133
   Total          1345423        430242           31.98%             6 /  4 / 1450

The overflow fell by 87%, and the horizontal overflow over the column almost went away. What is left is mostly upright over the SRAMs, where Metal2 is the SRAM's and the SRAM's Metal4 strips and the reserved tracks leave Metal4 nothing. The worst nets are two-pin nets from placement buffers in the lowest channel to gates in the channel of the top pair, for example net18451 from place18451 at (124, 580) to an sg13g2_o21ai_1 at (121, 1525). Such a net has to go round the east end of the column, and the router had not found that way in 5 iterations.

Flow change
-----------

- flow.mk makes a run-time copy of the SRAM abstract without its Metal4 obstructions (154 lines), and checks that none is left. config.mk reads the copy.
- The floorplan reads the Metal4 obstructions from the kit's own abstract and lays them over each SRAM as Metal4 blockages of the block, in the SRAM's orientation (1,224 rectangles). No rectangle touches a Metal4 supply pin of the SRAM, so the grid's Via4 stay clear of them.
- The flow's procedures, run on the same database, gave the same resources and the same bus routes as the experiment above.
- ``make flow-ci`` passed with the change, on the netlist of the current RTL. Its floorplan laid the 1,224 blockages, the grid joined every SRAM supply pin shape (1,216), and the placed design is at 53% utilization as before.

The placer's own routing estimate (GPL-0041 and GPL-0042, at the end of global placement) on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - routing overflow
     - tiles over
     - routability passes
   * - flow before the change (base variant)
     - 695.3
     - 10,784 (21.3%)
     - 21
   * - flow with the change (ci)
     - 74.0
     - 2,081 (4.1%)
     - 9

Not checked
-----------

- The change through the flow up to global routing: the placer's routability model also sees the freed Metal5, so the placement will differ from this one. The full 30 iterations were not run.
- Clock nets: the sessions read no Liberty or SDC, so the router found no clock nets (GRT-0019) and routed them as signals. Pin access was not run. The router still dropped the double-width rule from trunk nets under congestion (GRT-0273, 28 warnings after the change).
- Detailed routing next to the new blockages. They carry the layer's spacing table, which asks 0.21 to 0.24 um where the abstract asked 0.21.
- The crossings between channels that remain, and whether placement should keep such drivers beside their loads.
