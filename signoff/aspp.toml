include = "signoff/aspp.limits.toml"
design = "design.json"

[files]
synth = "build/aspp/synth.v"
def = "build/aspp/final.def"
gds = "build/aspp/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN_VALUE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# hardened partition
[[macro]]
name = "aspp_branch"
lef = "build/aspp_branch/views/aspp_branch.lef"
gds = "build/aspp_branch/final.gds"
lib = { slow = "build/aspp_branch/views/aspp_branch_slow.lib", typical = "build/aspp_branch/views/aspp_branch_typical.lib", fast = "build/aspp_branch/views/aspp_branch_fast.lib" }

# resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous outside pins, each taken through a two-stage synchroniser in every clock that it reaches"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
