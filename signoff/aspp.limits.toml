# aspp: the top level of the ASPP engine, from the specification
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top level's own estimate of 14,000

[limits]
ir_drop_pct = 1.5              # 2% per rail, shared: 1.5% at the top, 0.5% in a partition

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]               # estimated figures for IR analysis only
fakeram7_256x32 = 2.0
fakeram7_64x256 = 5.0

# clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clock port
[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

# tile and weight streams
[[timing.port]]
name = ["tile_*", "wgt_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# results stream
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AXI4-Lite control, on ctl_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# other functional ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: cycles per input channel for one pass, with no bank conflict
[[goal]]
figure = "bench_channel_cycles"
max = 144

# outline, fixed at RTL freeze: 325.944 x 271.62 um (1.2:1), the block at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 88530
max = 88536
