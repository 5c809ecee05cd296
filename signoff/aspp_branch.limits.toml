# aspp_branch: the hardened branch partition, placed four times, from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # twice the partition's own estimate of 26,000

[limits]
ir_drop_pct = 0.5              # 2% per rail, shared: 1.5% at the top, 0.5% in a partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # estimated figures for IR analysis only
fakeram_256x128 = 5.0
fakeram7_64x256 = 5.0

# clocks: functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
