FSE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FSE_FLOW := $(FSE_ROOT)/flow

# DESIGN
export DESIGN_NAME = fse
export DESIGN_NICKNAME = fse
export PLATFORM = ihp-sg13g2

FSE_VERILOG_FILES ?= $(addprefix $(FSE_ROOT)/,$(shell grep -v '^\s*\(#\|$$\)' $(FSE_ROOT)/rtl/files.f 2>/dev/null))
export VERILOG_FILES = $(FSE_VERILOG_FILES)
# The flow's SDC is the functional one with the scan enable's bound into ring_clk relaxed to the
# shift period (flow/fse_flow.sdc says why). Sign-off reads the mode SDCs themselves.
export SDC_FILE = $(FSE_FLOW)/fse_flow.sdc
export FSE_SDC = $(FSE_FLOW)/fse_flow.sdc

FSE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
FSE_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
# The abstract is a run-time copy made by flow.mk, without the Metal4 obstructions, which the
# floorplan turns into blockages from the kit's own abstract.
export ADDITIONAL_LEFS = $(WORK_HOME)/kit/$(FSE_SRAM).lef
export FSE_SRAM_KIT_LEF = $(FSE_KIT)/lef/$(FSE_SRAM).lef
export ADDITIONAL_GDS = $(FSE_KIT)/gds/$(FSE_SRAM).gds

# CORNERS
export CORNERS = slow fast
# The SRAM views are run-time copies made by flow.mk.
FSE_SRAM_LIBS = $(WORK_HOME)/kit
export SLOW_LIB_FILES = $(FSE_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FSE_SRAM_LIBS)/$(FSE_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(FSE_KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(FSE_SRAM_LIBS)/$(FSE_SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(FSE_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(FSE_SRAM_LIBS)/$(FSE_SRAM)_typ_1p20V_25C.lib
# Yosys and ABC map against the slow corner, where the clock has to close.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FSE_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 0
# ABC's area script gives faster logic on this kit than its default script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export FSE_CLOCK_GATE_MIN_FLOPS = 8
export ABC_CLOCK_PERIOD_IN_PS = 7140
export FSE_SYNTH_NOABC ?= 0

# FLOORPLAN
ifneq ($(wildcard $(FSE_OUTLINE)),)
include $(FSE_OUTLINE)
endif
export MAKE_TRACKS = $(FSE_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(FSE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FSE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(FSE_FLOW)/tapcell.tcl
export PDN_TCL = $(FSE_FLOW)/pdn.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export FSE_TIE_FANOUT = 8
export FSE_TIE_CELLS = $(TIELO_CELL_AND_PORT) $(TIEHI_CELL_AND_PORT)
export FSE_PIN_HALO = 10
export FSE_SIDE_HALO = 10
# Each pin channel carries the 214 signal pins of its pair that are not tied (DOUT, DIN, ADDR,
# clock and enables), about 200 nets out through its east mouth. At 80 um the mouth gave about 200
# horizontal routing resources at global route (run grt-channels-diag); 140 um gives about 340.
export FSE_CHANNEL = 140
export FSE_CHANNEL_BUFFER = sg13g2_buf_4
# For global placement, the cells on a pair's SRAM pins are fixed in rows 120 um long at the
# channel mouth.
export FSE_ANCHOR_WIDTH = 120
export FSE_BUS_BAND = 90
export FSE_SAMPLE_BAND = 17
export FSE_BAND_GAP = 10
export FSE_UTILIZATION = 50
# Core fixed at RTL freeze (block plan, section RTL freeze), width and height in um
export FSE_FROZEN_CORE = 1266.24 2026.08
export FSE_ASPECT = 1.6

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FSE_FLOW)/padding.tcl
export PRE_IO_PLACEMENT_TCL = $(FSE_FLOW)/pin_sides.tcl
export PRE_GLOBAL_PLACE_TCL = $(FSE_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FSE_FLOW)/global_place.tcl
export PRE_RESIZE_TCL = $(FSE_FLOW)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(FSE_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FSE_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.60
# Margins and the wire length for repair_design, against the routed loads (flow/place_repair.tcl)
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export FSE_MAX_WIRE_LENGTH = 700
# Timing-driven global placement took placed WNS from -2.95 to -0.73 ns on the scan netlist,
# where the worst paths had long wires into the multiplier registers, for three more minutes.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The global placer takes no padding by master, so it pads every cell by one site. Legalization
# pads only the masters of padding.tcl.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export FSE_PLACE_REPAIR ?= 1
# improve_placement left one padded cell against a neighbour (DPL-0011, padding check failed).
export ENABLE_DPO = 0

# CLOCK TREE
export PRE_CTS_TCL = $(FSE_FLOW)/cts_pre.tcl
# CTS_ARGS replaces the stock arguments, so the cluster size and buffer distance stand here as
# flags. Leaves of 8 sinks keep the kit's fanout limit. The trunks get our own rule after the
# tree, so the builder applies none.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FSE_FLOW)/post_cts.tcl
# Balance after the tree (flow/clock_balance.tcl): delay of one sg13g2_buf_16 stage at the slow corner,
# and the earliness that is left alone, in ns
export FSE_CLOCK_STEP = 0.10
export FSE_CLOCK_TOLERANCE = 0.06
# Balance target: the fraction of the clk sink arrivals at or below it. The median (0.5) put the
# tree 0.18 ns earlier with 0.04 ns more spread at global route than 0.9.
export FSE_CLOCK_TARGET = 0.9
export HOLD_SLACK_MARGIN = 0.05
# Hold uncertainty at the SRAM clock pins for the tree stage's hold repairs, in ns (flow/post_cts.tcl)
export FSE_SRAM_HOLD_UNCERTAINTY = 0.28
# A register clock pin further than this from its clock net's driver, in um, moves to a nearer leaf
# of the same source (flow/clock_trunks.tcl).
export FSE_CLOCK_SINK_REACH = 400

# ROUTING
# The router needed about 60 extra iterations to take the wires between the rows below the column
# and the channels round the column's east end (run route-channels). With the buffers out of the
# channels that they do not serve, 60 left an overflow of 1, on a bus input over the column (run r5).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(FSE_FLOW)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FSE_FLOW)/route_global_repair.tcl
# The stage's own repair on the global routes is off: it took 26 minutes, left setup at -0.921 ns
# and ended with congestion (GRT-0116, run route-channels). Our hook can repair there instead, in
# rounds with a global route of the changed nets after each (FSE_GRT_REPAIR, flow/route_global_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Repair on the global routes in the routing session (flow/route_global_repair.tcl): the hold
# margin, the extra hold uncertainty at the SRAM clock pins during that repair, in ns, and the
# extra iterations of the incremental global route after it.
# On since run r13: in run r8 the hold round's legalization (75 band port cells and 77 channel
# buffers moved, 1,376 nets routed again) took setup on the global routes from -0.781 to -3.602 ns,
# through the slot buffer's select path, which design review C16 has since removed. In r13 the two
# rounds took the global route estimate from -1.489 to -1.292 ns and hold from -0.054 to -0.002 ns,
# and the router's database from -1.105 to -0.615 ns (setup) and -0.168 to -0.097 ns (hold)
# against run r12, the same flow with the rounds off; after the ECO, -0.644 ns against -1.336 ns.
export FSE_GRT_REPAIR ?= 1
export FSE_GRT_HOLD_MARGIN ?= 0.08
export FSE_GRT_SRAM_HOLD_UNCERTAINTY ?= 0.15
export FSE_GRT_REPAIR_ITERATIONS ?= 100
# Share of the violating endpoints that the setup round repairs, in percent
export FSE_GRT_REPAIR_TNS ?= 20
# Moves of the setup round (repair_timing -sequence); empty gives the resizer's own sequence,
# buffers included. The round's aim is the cells that placement sized for estimated wires: run
# r11's router database missed setup by 1.105 ns through a sg13g2_buf_1 of placement's repair
# driving 278 fF, and e5's final one by 1.235 ns through a sg13g2_inv_1 driving 151 fF.
export FSE_GRT_SETUP_MOVES ?= sizeup,swap
export PRE_DETAIL_ROUTE_TCL = $(FSE_FLOW)/route_detail.tcl
export POST_DETAIL_ROUTE_TCL = $(FSE_FLOW)/route_detail_post.tcl
# Clock trunks routed first, alone, on Metal4 and Metal5 (flow/route_trunks.tcl). Off: it took the
# trunk shapes on Metal2 and Metal3 from 2,618 to 331 but left 757 Metal4 spacing errors on the
# held trunks in the router's own check, and the ECO stage's route was not tried with it (run trunk5).
export FSE_TRUNK_ROUTE ?= 0
# Passes of the trunk route. Its violations, all between trunk shapes and Metal4 blockages, fell
# only from 114 to 107 between the 10th and the 16th pass.
export FSE_TRUNK_ITERATIONS ?= 16
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Diodes go in at detailed routing. At global route, the incremental route after the first 302
# diodes ran for over 40 minutes in maze routing without an end (run closure), where the first
# global route had needed 111 extra iterations.
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# ECO on the routed database (flow/eco.tcl), skipped with FSE_ECO=0 (flow/signoff.mk). A hold margin of 0.05 ns after extraction left
# -0.152 ns at sign-off where the tree was not repaired again (run noeco). Each antenna round
# there costs a detailed route of 30 to 60 minutes.
export FSE_ECO_HOLD_MARGIN ?= 0.08
# Extra hold margin on the sample inputs, for the clock routes that the ECO changes (flow/eco.tcl).
# At 0.2 ns the hold repair of run y2 put a sg13g2_dlygate4sd3_1 (0.643 ns at the slow corner) on
# smp_valid's shared input net, and the setup path from smp_valid to u_sample_writer.word_half then
# missed by 0.663 ns while the hold paths through that cell had 0.489 ns to spare.
export FSE_ECO_PORT_HOLD_MARGIN ?= 0.1
# Extra hold uncertainty in ns on the SRAMs' clock pins for the ECO's hold repair (flow/eco.tcl)
export FSE_ECO_SRAM_HOLD_UNCERTAINTY ?= 0.1
# Slew in ns at an SRAM input above which the ECO gives the driver a stronger cell
# (flow/sram_input_slew.tcl). The SRAM view allows 0.595 ns. The ECO's route added up to 0.2 ns to
# such nets in run r19, and in run y1, at a bound of 0.38 ns, SRAM 1's and 5's A_DIN[44] were left
# below it and ended at 0.627 ns.
export FSE_ECO_SRAM_SLEW ?= 0.30
# Buffer that the ECO puts at an input pin which drives more than one cell (flow/port_buffers.tcl)
export FSE_PORT_BUFFER = sg13g2_buf_8
# Delay cell that the ECO puts in front of an endpoint that its hold repair leaves short of the
# margin, and the setup slack in ns that such an endpoint must have (flow/hold_links.tcl)
export FSE_HOLD_LINK_CELL = sg13g2_dlygate4sd3_1
export FSE_HOLD_LINK_SETUP = 1.0
export FSE_ECO_SETUP ?= 1
# Sizing on the extracted routes ahead of the ECO's repair (flow/extracted_sizing.tcl): passes, the
# least stage delay in ns of a cell that is tried, and the least gain of total negative slack in ns.
# With it, run r22 reached setup -0.447 ns with hold met, against -0.660 ns and a hold miss without
# it (run r21); its clk register skew rose to 0.421 ns, with the trunks' new routes.
export FSE_ECO_SIZE_PASSES ?= 2
export FSE_ECO_SIZE_MIN_STAGE ?= 0.1
export FSE_ECO_SIZE_MIN_GAIN ?= 0.001
# Capture clock delays of the ECO (flow/useful_skew.tcl): registers whose setup slack is below the
# target get a delay cell on their clock pin, chosen so that the paths they launch keep OUT_KEEP
# and their data and reset pins keep HOLD_KEEP (ns); their scan data pins are left to the hold
# repair. In run r19 the worst endpoints had up to 5 ns of setup slack after them and 0.7 ns of
# hold slack on their data pins at the fast corner. An OUT_KEEP of 0.25 ns lets a register whose
# successor is delayed be delayed too, and took u_phase_tracker.operand_im[7] from -0.656 ns (0.5 ns,
# run y1) to -0.589 ns (run y2). 0 rounds turn it off.
export FSE_ECO_CAPTURE_ROUNDS ?= 3
export FSE_ECO_CAPTURE_TARGET ?= 0.05
export FSE_ECO_CAPTURE_OUT_KEEP ?= 0.25
export FSE_ECO_CAPTURE_HOLD_KEEP ?= 0.15
export FSE_ECO_CAPTURE_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
# Setup moves of the ECO's repair (flow/eco.tcl): sizing and pin swaps, no buffering
export FSE_ECO_SETUP_MOVES ?= sizeup,swap
export FSE_ECO_ANTENNA_ROUNDS = 2
# FSE_ECO_CLOCK_HOLD=1 keeps the router's clock routes, wires and guides, through the ECO where
# their nets are unchanged (flow/eco_clock_hold.tcl); with DETOUR above 0, a route longer than
# DETOUR times its pin box plus ALLOWANCE um is a detour and is routed again (at 2.0 the trunk
# count rose by 123 in run z3). FSE_ECO_KEEP_SRAM_NETS=1 keeps the SRAMs' input nets' routes too.
# FSE_ECO_EXTRACTION_AFTER_GRT=1 reads the extraction again after the ECO's global route
# (flow/eco.tcl). All three are off, so that the flow is that of run r22, the layout of record;
# runs z5 to z8 and r26 in runs/closure.rst give what they change.
export FSE_ECO_CLOCK_HOLD ?= 0
export FSE_ECO_CLOCK_DETOUR ?= 0
export FSE_ECO_KEEP_SRAM_NETS ?= 0
export FSE_ECO_EXTRACTION_AFTER_GRT ?= 0
export FSE_ECO_CLOCK_DETOUR_ALLOWANCE ?= 50
# The ECO's global route: 60 extra iterations left an overflow of 44 and 200 left 34 (runs release and
# ecogrt, before the channel buffers moved out of the channels they do not serve).
export FSE_ECO_GRT_ITERATIONS = 100
# Depth in um of the Metal5 blockage along each SRAM's pin edge for the ECO's route (flow/column.tcl)
export FSE_SRAM_EDGE_METAL5_BAND = 10

# FINISHING
# Fill only. Decap cells are left out, because they break M1.b beside some neighbours.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
