kind = "block"
kit = "ihp-sg13g2"
# cells is the size check's base, set at twice the specification's estimate of about 105,000
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# the 133 MHz grade: clk 7.5 ns, reg_clk clk divided by two
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "sync_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "carrier_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30

[[goal]]
figure = "bench_transform_cycles"
max = 4000

[[goal]]
figure = "bench_frame_cycles"
max = 40000

# the outline never grows: the box of release 2.1, 2,690 x 2,038 um
[[goal]]
figure = "die_area_um2"
max = 5482220

# power on the workload run at the typical corner and the signed-off clock, 15% under the 94.4 mW of release 1.1
[[goal]]
figure = "power_mw"
max = 80.0
