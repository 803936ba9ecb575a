Brioude-FSE integration notes
=============================

Brioude-FSE is one satellite path's equalizer, hardened as the flat block ``fse`` in IHP SG13G2 for a 140 MHz core clock. The receiver carries two identical instances. Each takes samples on its west edge, delivers soft output on its east edge, joins the register ring on its south edge, and passes the terrestrial demodulator's 128-bit bus from west to east in exactly two core cycles. The block holds eight RM_IHPSG13_1P_256x48_c2_bm_bist SRAMs in one column on its west side, and 60,330 standard cells in the layout of release 1.0 (run release3).

These notes give what the chip needs to place, power, route, clock and time the block. What is seen at the ports and registers is in "Brioude-FSE interface specification". Figures name the run that gave them (runs/ keeps the run table and records). Run noeco is the first complete sign-off of the layout (flow of commit 39b6cb6), run closure0 the second (the closure flow of commit 02e4ca6 through detailed routing, without the ECO stage), and run release3 the release 1.0 database (``make signoff`` of commit 640ae8b from a clean checkout, without the ECO stage; the record "Release run 1.0" in runs/). Figures not yet measured again on release3 name the run that gave them. The clock, slack and IR-drop figures will change as the open items below are closed.

Hand-off views
--------------

``make flow-views`` builds the views from the final database into ``build/flow/views/VARIANT/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``fse.gds``
     - the whole block, with the SRAM layouts merged in by the flow's KLayout step from the kit's SRAM GDS
   * - abstract
     - ``fse.lef``
     - outline, signal pins with layer and shape, supply pins on TopMetal1, obstructions (see below)
   * - timing models
     - ``fse_slow.lib``, ``fse_fast.lib``
     - functional mode at the slow and fast corners, each from its corner's SPEF
   * - netlist
     - ``fse.v``
     - the final netlist, SRAMs as instances of the kit cell
   * - parasitics
     - ``fse_slow.spef``, ``fse_typ.spef``, ``fse_fast.spef``
     - the flow's extraction of the final database (typical), and the same with the capacitance 12% higher for the slow corner and 12% lower for the fast corner; resistance is nominal in all three
   * - constraints
     - ``fse_func.sdc``, ``fse_shift.sdc``
     - the block's own constraints, one for each mode
   * - pin order
     - ``fse_pins.csv``
     - every pin shape with direction, edge, layer, centre and size, by edge and then along it from the south or west corner

Outline and placement
---------------------

The block is a rectangle of 1286.40 x 2048.76 um (2.636 mm2) with its origin at the lower left corner. The core is inset by 10.08 um on the west and east edges and by 11.34 um on the south and north edges. Cells, rails and straps stay inside the core, and only the pins and the wires to them lie between the core and the outline.

The width is 2,680 Metal4 pitches (0.48 um) and the height 4,878 Metal5 pitches (0.42 um). The origin must lie a whole number of Metal4 pitches from the chip's Metal4 track origin in x, and a whole number of Metal5 pitches from its Metal5 track origin in y, so that the block's pins and reserved tracks lie on the chip's tracks.

- R0 (N) is the orientation in which the block is built and signed off. Use it for both instances.
- MX (FS) keeps every layer direction and the east-west data flow. It moves the ring, clock and reset pins to the north edge and the scan pins to the south edge, and it mirrors the reserved Metal5 tracks (see Reserved tracks). It has not been tried.
- MY (FN) and R180 (S) keep the layer directions, but they turn the bus and the data flow round, so that samples enter on the east edge. Neither has been tried.
- R90, R270 and their mirrors are not allowed, because they turn Metal4 and Metal5 across their preferred directions.

Abutment and halo
-----------------

The block needs no halo for its own sake, since its cells are at least 10.08 um inside its outline. The abstract obstructs Metal1 to Metal3 and TopMetal1 up to the outline, so the chip's router keeps its spacing there by itself.

Two instances in R0 cannot be abutted. Each bus pin is 1.0 x 0.2 um on Metal5 at the die edge, and bit i leaves the east edge at the same y at which it enters the west edge, so abutment would join the bus pin to pin. But the west instance's soft output pins (Metal3, east edge) and the east instance's sample pins (Metal5, west edge) would then face a neighbour whose abstract obstructs Metal1 to Metal3 and every Metal5 track but the reserved ones, and neither group could be reached (design review C14). The requirements fix both groups to these edges. The chip must therefore leave a routing channel between the two instances.

.. list-table:: Pins that face the channel (``fse_pins.csv``)
   :header-rows: 1

   * - instance
     - edge
     - pins
     - layer
     - in the channel
   * - west
     - east
     - ``tbus_out_valid``, ``tbus_out_data[127:0]``
     - Metal5
     - joined to the east instance's input of the same bit
   * - west
     - east
     - ``llr_valid``, ``llr_ready``, ``llr_data[11:0]``
     - Metal3
     - routed out of the channel
   * - east
     - west
     - ``tbus_in_valid``, ``tbus_in_data[127:0]``
     - Metal5
     - joined to the west instance's output of the same bit
   * - east
     - west
     - ``smp_valid``, ``smp_data[23:0]``
     - Metal5
     - routed out of the channel

No other pin lies on these two edges. The channel must be at least 10.56 um wide, which is 22 Metal4 pitches, the grid on which the block's origin is placed (see Outline and placement). Each bus bit crosses it on a straight Metal5 wire at its own y, and the 39 other nets run along it on Metal2 and Metal4 to one of its ends.

The width follows from the tracks. Below the lowest facing pin all 39 nets run side by side, each on its own vertical track, and a wire that runs beside an outline for more than 10 um must keep the kit's spacing from the abstract's obstruction along it. On Metal2 that obstruction covers the whole outline and the table asks 0.6 um, so only the tracks at least 0.96 um inside the channel can be used. On Metal4 the reserved tracks cut the obstruction into strips narrower than 10 um, the table asks 0.24 um, and the tracks 0.48 um inside can be used. A channel of k pitches therefore holds k - 3 tracks on Metal2 and k - 1 on Metal4. At 21 pitches (10.08 um) that is 38 tracks for 39 nets. At 22 pitches (10.56 um) the detailed router routed every net clean.

We measured this with the channel session of the integration trial (``make integration-trial``, check ``channel_routes``), which uses only the views and the kit:

- the two instances stand the channel apart above a strip of 20.16 um, which stands for the chip's routing south of them;
- the bus is joined by fixed Metal5 wires between the facing pins;
- the 39 other nets are routed by OpenROAD's detailed router on Metal2 to Metal5, from the facing pins to die pins at the south edge below the channel, along guides that keep them to the channel and the strip;
- the instances' reserved tracks are blocked for this session, so that no net borrows them;
- narrow routing blockages along the outlines keep the router off the tracks that the spacing table forbids, because on its own it left a Metal2 wire 0.38 um from the wide obstruction and reported no violation;
- the check passes when the router reports no violation, every net reaches both its pins, and no wire enters a block off its own pin or comes nearer an obstruction than the kit's spacing table allows.

``make integration-channel`` finds the width by bisection in Metal4 pitches. On the views of run r9 it gave 22 pitches (10.56 um), with 21 pitches failing on the track count and 0 pitches (abutment) failing because all 39 pins have the other instance's obstruction in front of them. The router's own figures at 10.56 um are in the table below.

.. list-table:: Detailed route of the channel nets at 10.56 um (views of run r9)
   :header-rows: 1

   * - figure
     - value
   * - router violations
     - 0, after the first iteration
   * - wire length
     - 48,460 um: Metal2 23,594, Metal3 123, Metal4 24,552, Metal5 188
   * - vias
     - 79: 24 from Metal2 to Metal3, 22 from Metal3 to Metal4, 33 from Metal4 to Metal5
   * - bus
     - 129 fixed Metal5 wires of 10.56 um, each at its bit's own y

Note that the trial takes every net out at the south end, where the whole group shares one cross-section. A chip that takes some nets out at the north end can need fewer tracks, and we have not tried it. A chip that wants the reserved Metal4 tracks of both instances on one 1.92 um grid rounds the channel up to a whole number of reserved periods, 24 pitches (11.52 um).

The SRAM column
---------------

The eight SRAMs (596.48 x 118.78 um each) stand in one column on the west side, from x = 10.08 to 606.56 um and from y = 510.30 to 2035.24 um (run noeco). They form four mirrored pairs whose pins face a shared channel of 140 um. The SRAMs of half 0 (``g_sram[0]`` to ``[3]``) are placed MX and those of half 1 (``g_sram[4]`` to ``[7]``) R0, and pair p holds ``g_sram[p]`` and ``g_sram[p+4]``.

Inside the block, Metal4 over the column belongs to the macros. The kit's SRAM abstract obstructs Metal4 in 153 rectangles with gaps over the macro's Metal4 supply pins (VDD!, VDDARRAY!, VSS!). The global router counted no Metal5 over a macro with those obstructions, which left the bus and the samples no way across the column (design review C7). The flow therefore works with a run-time copy of the kit abstract in which only the Metal4 obstructions are removed. Its size, pins and Metal1 to Metal3 obstructions are unchanged. In their place the flow lays a routing blockage of the block on Metal4 over each SRAM's whole outline. The whole outline is blocked, not the kit's rectangles, because the router left wires in the gaps between them over the supply pins (design review C11). Note that run noeco's database has only the kit's 153 rectangles of each macro as blockages; from run closure on, the whole outline is blocked before global routing.

The sign-off configuration names the copy, since its macro check compares the layout with the abstract that the layout was made with. The integrator never sees the copy. The block's own abstract obstructs Metal1 to Metal4 over the whole column.

.. list-table:: What lies over the column
   :header-rows: 1

   * - layer
     - in the block
     - in the block's abstract
   * - Metal1 to Metal3
     - the SRAMs' own metal
     - obstructed
   * - Metal4
     - the SRAMs' own metal and supply pins, and the grid's vias down to those pins. No signal wire of the block.
     - obstructed, reserved tracks included
   * - Metal5
     - grid straps 1.0 um wide every 5.04 um outside the bands, the bus and sample nets in their bands, other signal wires, never a reserved track
     - obstructed except on the reserved tracks
   * - TopMetal1
     - supply straps (the block's supply pins)
     - pins, obstructed elsewhere
   * - TopMetal2
     - nothing
     - nothing

The SRAMs' BIST inputs are tied off inside the block, so the chip has no memory test access to them.

Reserved tracks
---------------

One track in four on Metal4 and Metal5 is kept free of the block's metal for the chip's own routes across the block. The block's routing uses the technology LEF's pitches, 0.48 um for Metal4 (vertical) and 0.42 um for Metal5 (horizontal), with the first track one pitch from the origin.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - period
     - centres, from the block origin
     - open to the chip
   * - Metal4
     - vertical
     - 1.92 um
     - x = 1.92 k um, k = 1 to 669
     - over the whole height for k = 1 to 4 and k = 317 to 669 (357 tracks), south and north of the SRAM column only for k = 5 to 316 (312 tracks)
   * - Metal5
     - horizontal
     - 1.68 um
     - y = 1.68 k um, k = 1 to 1219
     - over the whole width, column included, 1,219 tracks

In MX the Metal5 centres become y = 0.84 + 1.68 k um from the placed block's lower edge, because the height is 1,219.5 Metal5 periods.

The abstract opens each of these tracks by half the wire width plus the spacing that the kit's spacing table asks next to the obstruction on each side, 0.68 um in all, and 0.70 um beside the SRAM column, where the Metal4 obstruction is wide. A chip wire on a reserved track must be of minimum width (0.20 um).

The block's manufacturability counts on run release3 (``make count-rules``) were 2 wires on reserved tracks (the two router shorts over the SRAMs), 0 abutting padded cells and 3,239 clock trunk shapes below Metal4. The first and the last are open (see What is not signed off).

Power
-----

The block has one supply, VDD, and one ground, VSS. The SRAMs' VDD!, VDDARRAY! and VSS! are joined to them inside. The grid is Metal1 rails, Metal5 straps and TopMetal1 straps, with no core ring. TopMetal1 carries the supply pins, and the block draws nothing on TopMetal2.

.. list-table:: Supply pins (run noeco)
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width
     - centres
     - extent
   * - VDD
     - TopMetal1
     - 17
     - 5.0 um
     - x = 28.98 + 75.6 k um, k = 0 to 16
     - y = 11.34 to 2037.42 um
   * - VSS
     - TopMetal1
     - 16
     - 5.0 um
     - x = 66.78 + 75.6 k um, k = 0 to 15
     - y = 11.34 to 2037.42 um

The chip's TopMetal2 straps run horizontally across the block and connect to each TopMetal1 pin of their net by a TopVia2 array at the crossing. TopMetal1 is obstructed everywhere else over the block, so the chip must not route TopMetal1 there.

Sign-off holds the block to the specification's static IR-drop limit of 3% per rail, measured from its TopMetal1 pins. The drops of the chip and the block add, and the chip's budget has not been divided between the two levels yet. When it is, the block's share must cover the measured drop below.

.. list-table:: Static IR drop and power (run noeco)
   :header-rows: 1

   * - figure
     - value
   * - worst drop on VDD
     - 1.61 mV, 0.134% of 1.2 V
   * - worst drop on VSS
     - 1.50 mV, 0.125%
   * - power on the bench workload
     - 53.0 mW (44 mA at 1.2 V), of which 20.1 mW clock and 3.8 mW SRAMs

The analysis is at the typical corner with the activity of the bench's sustained workload. It holds every TopMetal1 strap at the supply over its whole length, so the drop along TopMetal1 between the chip's TopVia2 arrays belongs to the chip's share. For the SRAMs the figure is an estimate, because they are known only by their abstract and the analysis ends at their supply pins.

Ports
-----

Pins on the bands (samples and bus) are placed on fixed Metal5 tracks by the floorplan. The other pins are placed by the flow along their edge and can move from run to run. ``fse_pins.csv`` of the release build is the reference for every position. Positions below are from run noeco.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - dir
     - edge, layer
     - position
     - clock
   * - samples
     - ``smp_valid``, ``smp_data[23:0]``
     - in
     - west, Metal5
     - y = 1200.78 to 1217.58 um, ``smp_valid`` lowest, then bits 0 to 23
     - ``clk``
   * - terrestrial bus in
     - ``tbus_in_valid``, ``tbus_in_data[127:0]``
     - in
     - west, Metal5
     - y = 1228.50 to 1317.54 um, ``tbus_in_valid`` lowest, then bits 0 to 127
     - ``clk``
   * - terrestrial bus out
     - ``tbus_out_valid``, ``tbus_out_data[127:0]``
     - out
     - east, Metal5
     - each bit at the y of its input
     - ``clk``
   * - soft output
     - ``llr_valid``, ``llr_ready``, ``llr_data[11:0]``
     - out, in, out
     - east, Metal3
     - y = 1175.58 to 1227.66 um
     - ``clk``
   * - register ring
     - ``ring_in_strobe``, ``ring_in_data[7:0]``, ``ring_out_strobe``, ``ring_out_data[7:0]``
     - in, in, out, out
     - south, Metal2
     - x = 12.00 to 274.08 um
     - ``ring_clk``
   * - clocks and resets
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - south, Metal2
     - x = 22.56 to 255.84 um
     -
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - north, Metal2
     - x = 616.80 to 1219.68 um, east of the column
     - ``clk``, ``ring_clk`` (chain 7)

Signal pins are 0.2 um wide. Metal2 and Metal3 pins reach 0.72 um into the block and Metal5 pins 1.0 um. Every band pin is on a Metal5 track that is not reserved.

The port budgets are the specification's, and both mode SDCs apply them. They count from the mean arrival of the clock at the block's registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - samples
     - 2.9 ns
     -
   * - terrestrial bus
     - 3.6 ns
     - 3.6 ns
   * - soft output
     - 3.9 ns (``llr_ready``)
     - 3.9 ns
   * - register ring, on ``ring_clk``
     - 20 ns
     - 20 ns
   * - scan, functional mode
     - 2 ns
     - 2 ns
   * - scan, shift mode
     - 10 ns
     - 10 ns

Every minimum delay is 0 ns. The SDCs assume that sg13g2_buf_4 drives every input and that 20 fF loads every output. ``rst_n`` and ``ring_rst_n`` are asynchronous. Their wires are bounded to one core period, and they have no hold check.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional
     - shift
   * - core
     - ``clk``
     - 7.14 ns (140 MHz)
     - 40 ns (25 MHz)
   * - ring
     - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)

The two clocks are asynchronous to each other. Every crossing inside the block is synchronized, so the chip needs no phase relation between them. The samples, the soft output and the terrestrial bus are all timed on ``clk``, so the demodulator, the deinterleaver and both instances must share that clock.

Each clock has its own tree inside the block, with its trunks on Metal4 and Metal5 and leaves of at most 8 sinks. The SRAM clock pins are on the ``clk`` tree. The chip's clock tree should treat each block clock pin as a sink with the insertion delay below, which the timing models also carry.

.. list-table:: Insertion delay from the clock pin, and skew (run release3, ``make clock-figures``)
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion, min to max (mean)
     - skew
   * - ``clk``, registers
     - slow
     - 4,496
     - 2.902 to 3.359 ns (3.078)
     - 0.457 ns
   * - ``clk``, SRAM clock pins
     - slow
     - 8
     - 3.178 to 3.338 ns (3.301)
     - 0.159 ns
   * - ``ring_clk``
     - slow
     - 449
     - 0.921 to 1.151 ns (1.083)
     - 0.230 ns
   * - ``clk``, registers
     - fast
     - 4,496
     - 1.333 to 1.628 ns (1.447)
     - 0.295 ns
   * - ``clk``, SRAM clock pins
     - fast
     - 8
     - 1.508 to 1.606 ns (1.563)
     - 0.098 ns
   * - ``ring_clk``
     - fast
     - 449
     - 0.418 to 0.534 ns (0.489)
     - 0.115 ns

The skew that matters at the ports is that of the 384 ``clk`` registers on port paths, 0.288 ns at the slow corner against a limit of 0.5 ns, and 0.163 ns for the 195 ``ring_clk`` port registers against 1.5 ns (run release3, sign-off's clocks check).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and asynchronous at the pin. Each passes through a two-flop synchronizer on both edges and then resets its domain synchronously, so no output changes between clock edges. The domain is cleared at the third edge of its clock at which the pin is sampled low, and runs again from the third edge at which it is sampled high. The clock must therefore run during reset, and a reset pin should be held low for at least three edges of its clock.

.. list-table::
   :header-rows: 1

   * - reset alone
     - clears
     - keeps
   * - ``rst_n``
     - engine, taps, phase and frequency, sample writer, slot buffer control, output FIFO (``llr_valid`` low), counters, the core's staged and active configuration (engine disabled)
     - ring registers, holding set, status copy, pass-through
   * - ``ring_rst_n``
     - ring registers (to their defaults), ring node (frames in it are lost, ``ring_out_strobe`` low), status copy and FLAGS.enabled
     - holding set, the whole ``clk`` domain, which runs on its own copy

No port takes a transfer while its domain is in reset. After a core reset the engine stays disabled until a commit sets the enable again, and it sends the ring a status snapshot with the enabled flag clear. The upstream must then start a slot at the first valid sample after the enable takes effect, because the sample port has no slot marker. A misaligned stream shows as a rising pilot mismatch count. The pass-through has no reset and keeps running through a core reset.

Scan and shift mode
-------------------

The block has full scan with eight chains, stitched in placement order, and no chain crosses a clock domain.

.. list-table:: Chains (run noeco)
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk``
     - 641 or 642
   * - 7
     - ``ring_clk``
     - 449

- ``scan_mode`` is static. It is held high for the whole test and low in functional use. In test it bypasses both reset synchronizers, so ``rst_n`` and ``ring_rst_n`` reach the registers directly and must be held high while the chains shift. It also holds the SRAMs disabled.
- ``scan_en`` selects shift and opens every clock gate. It drives chain 7 and the ring domain's clock gates as well as the core's, so the shift mode times it against both ``clk`` and ``ring_clk``, setup and hold, and the functional mode holds it low.
- The shift mode runs both clocks at 40 ns. Capture is timed at that period only, so the chains test for stuck-at faults and not at speed.
- One load of the longest chain takes 642 cycles, 25.7 us.

All eight chains shifted a random pattern cleanly in the scan shift simulation of the run noeco netlist (``make scan-sim``).

Terrestrial bus
---------------

The bus passes through two register stages on ``clk``. ``tbus_out_valid`` at edge n+2 equals ``tbus_in_valid`` sampled at edge n, and the data follows with it. When valid is low the output data holds its value. The stages have no reset, so the bus keeps running through a core reset, and ``tbus_out_valid`` is defined from the second edge after ``tbus_in_valid`` is defined. The chip should therefore drive ``tbus_in_valid`` to a known value from power-up. Two instances in a chain give four cycles from the demodulator to the deinterleaver.

The latency of exactly two cycles was shown by the bench run ``test=passthrough`` on the RTL and on both netlists of run noeco, with 40 core resets in long bursts of bus words.

Between the two instances the bus crosses the channel on a straight Metal5 wire of 10.56 um, which the budgets below neglect. If each instance just meets its 3.6 ns budget, its own part of the path is at most 7.14 - 3.6 - 0.21 = 3.33 ns, so the chained path is at most 6.66 ns against 6.93 ns. That leaves 0.27 ns for the difference between the two instances' mean clock arrivals. On the hold side both budgets are 0 ns, so any lateness of the second instance's mean clock arrival against the first's comes out of the two blocks' own hold slack.

Timing models
-------------

The Liberty models describe the functional mode only. Each is written by OpenSTA's write_timing_model in a session with only its own corner loaded, because with several corners loaded the fast model took the slow clock to output.

.. list-table::
   :header-rows: 1

   * - model
     - standard cells
     - SRAM views
   * - ``fse_slow.lib``
     - slow, 1.08 V, 125 C
     - slow, 1.08 V, 125 C
   * - ``fse_fast.lib``
     - fast, 1.32 V, -40 C
     - fast, 1.32 V, -55 C

Each model holds the following:

- the clock pins ``clk`` and ``ring_clk``, with their minimum and maximum insertion delay;
- setup and hold constraints of every clocked input against the rising edge of its clock;
- clock-to-output delay and transition of every output against its load;
- pin capacitances and the block's area.

The models carry no power data. ``scan_mode`` has no arcs, since the functional mode holds it low. The reset pins have setup arcs only.

The models are written from the final database with its extracted parasitics and the functional SDC without ``set_driving_cell``. write_timing_model would otherwise count the driving cell into every arc. The parasitics are one extraction with the platform's rules, used at both corners, whereas sign-off extracts each corner with its own RC. The shift mode is not modelled. A chip-level check of scan timing needs the netlist, the SPEF and ``fse_shift.sdc``.

The models carry no on-chip variation. write_timing_model leaves out the SDCs' derates of 5% (the models written with and without them are the same), so the chip applies its own derate to the block's arcs. Our own flat timing of run noeco with the derates gave -0.326 ns of setup on the samples and -0.053 ns of hold on the bus inputs at the slow corner, where the models give +0.250 ns and +0.142 ns.

The hand-off SDCs ``fse_func.sdc`` and ``fse_shift.sdc`` are written by OpenSTA from the committed mode SDCs on the final database (flow/view_sdc.tcl). The committed SDCs compute the port budgets from the layout's mean clock arrival with the sign-off command's helper. The hand-off copies hold the resulting figures against a reference register clock pin, so they read without that helper, with the netlist and the SPEF.

What is not signed off
----------------------

The block is not signed off. Run release3, the release 1.0 database (the flow's detailed route, without the ECO stage), ended ``SIGNOFF FAIL`` under the release bars with 26 checks passing, among them DRC (kit deck), LVS, antennas, the power grid, IR drop, power (56.2 mW on the bench workload), equivalence and the gate-level bench. These items are open:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - setup, functional mode, slow corner
     - -1.841 ns from u_sequencer.advance to the slot buffer's queue, 196 of 10,394 endpoints, TNS -101.4 ns
     - release3
   * - hold
     - -0.129 ns at the fast corner from the sample writer and the sequencer to SRAM address pins (60 endpoints in func), -0.080 ns on scan data pins in shift (47 endpoints)
     - release3
   * - slew and capacitance
     - 89 and 12 pins at the slow corner
     - release3
   * - clock pin slew
     - 412.8 ps against 150 ps at 2 of 4,945 clock pins
     - release3
   * - routing
     - 2 shorts of Metal5 on reserved-track blockages over the SRAMs, which are also the 2 wires on reserved tracks
     - release3
   * - clock trunks below Metal4 outside pin access
     - 3,239 shapes
     - release3, ``make count-rules``

The worst setup and hold paths of the sign-off run lie between registers and SRAMs inside the block, not on port paths (the ten worst of each mode and corner are in runs/release_paths.txt), and the integration trial, which times the ports against their budgets on the models, passes on the views of run release3.

These are the figures of release 1.0. The later run r6 (commit d6231dc, not a release) met the clock pin slew, routing and reserved-track items and gives setup -1.507 ns, hold -0.201 ns at the fast corner (SRAM address pins), 59 and 16 pins over slew and capacitance and 3,425 trunk shapes; its views add a SPEF for each corner. runs/closure.rst records it.
