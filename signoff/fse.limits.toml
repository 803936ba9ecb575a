kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "tbus_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "tbus_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

[[goal]]
figure = "bench_slot_cycles"
max = 22700

# Outline fixed at RTL freeze: 1.6:1, 50% starting utilization of the frozen netlist
# (die 1286.40 x 2048.76 um)
[[goal]]
figure = "die_area_um2"
max = 2636000
