include = "signoff/aspp_branch.limits.toml"
design = "designs/aspp_branch.json"

[files]
synth = "build/aspp_branch/synth.v"
def = "build/aspp_branch/final.def"
gds = "build/aspp_branch/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/aspp_branch.sdc"]
vars = { SCAN_EN_VALUE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/aspp_branch_shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The partition is tested where it stands, in the top's bench, which also holds the tile banks.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# port budgets, from the top floorplan
# Every port is registered on both sides, and the budget is the time outside the partition: the
# top register's clock to output or setup (about 60 ps), the top's buffered wire (about 100 ps per
# 100 um at the slow corner) and its 5% derate, about doubled for detours and repeaters. Tap, weight,
# job settings, sequencer and reset wires run about 150 um from the band (about 220 ps), and the
# result wires about 280 um to the packer (about 350 ps).
[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Inputs are driven by a repeater of the top, and outputs see the input of one at the pin.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchroniser, clock divider or test multiplexer, so test mode changes nothing inside it; the pin is kept so that both levels present the same test interface"
