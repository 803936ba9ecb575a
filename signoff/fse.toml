include = "signoff/fse.limits.toml"
design = "design.json"
# A full run on the 56,000-cell layout outlasts the default time-outs of the decks and gate-level runs.
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/fse/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/fse/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/fse/$variant/6_final.gds"

# The layout is made with a run-time copy of the SRAM abstract without its Metal4 obstructions,
# which the floorplan lays as block-level Metal4 blockages instead (flow/flow.mk).
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "build/flow/kit/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"

[[mode]]
name = "func"
sdc = ["flow/fse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/fse_shift.sdc"]

# Budgets for the test ports and for the shift mode, which the specification leaves to the block:
# scan ports get 2 ns each way, and in shift the functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "tbus_in_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tbus_out_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement order after global placement, and scan_en is low in functional use"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and rst_n and ring_rst_n are held inactive while the chains shift"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each passed through a two-flop synchronizer in its own domain on both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.commit_request", "u_config_sync.config_ack", "u_config_sync.status_request", "u_config_sync.status_ack"]
reason = "the four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.holding_config", "u_config_sync.status_data"]
reason = "held sets, stable while their request is up; the other side loads them on its synchronized request"

# SRAM DATA OUT
[[timing.macro_pin]]
name = ["u_slot_buffer.g_sram*.u_sram.u_macro/A_DOUT*"]
reason = "the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF units, a figure in farads that no cell input meets; the SDC holds these pins to 64 fF"
