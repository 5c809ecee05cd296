include = "signoff/aspp.limits.toml"
design = "design.json"

# The top holds four partitions and 17 SRAMs, and its tools take longer than the defaults allow.
patience = 2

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
report = "build/signoff-branch-full3/report.json"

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

# supply bumps
# The chip is flip-chip, and the block takes its supply from the bumps of the chip's core array above
# it, on a 43.2 um pitch both ways (a fine-pitch copper pillar array, twice the pitch of the block's
# M9 strap pairs so that every bump lands on a strap pair). VDD and VSS alternate in a checkerboard,
# which keeps every point within 43.2 um of a bump of each rail and pairs every bump with a return beside
# it. A bump's pad is about 20 um across and joins only its own net's M9 strap, so each bump is five
# feed points along that strap, 5 um apart.
[power]
sources.VDD = [
  ["M9", 6.946, 17.81], ["M9", 6.946, 22.81], ["M9", 6.946, 27.81], ["M9", 6.946, 32.81], ["M9", 6.946, 37.81],
  ["M9", 6.946, 104.21], ["M9", 6.946, 109.21], ["M9", 6.946, 114.21], ["M9", 6.946, 119.21], ["M9", 6.946, 124.21],
  ["M9", 6.946, 190.61], ["M9", 6.946, 195.61], ["M9", 6.946, 200.61], ["M9", 6.946, 205.61], ["M9", 6.946, 210.61],
  ["M9", 50.146, 61.01], ["M9", 50.146, 66.01], ["M9", 50.146, 71.01], ["M9", 50.146, 76.01], ["M9", 50.146, 81.01],
  ["M9", 50.146, 147.41], ["M9", 50.146, 152.41], ["M9", 50.146, 157.41], ["M9", 50.146, 162.41], ["M9", 50.146, 167.41],
  ["M9", 50.146, 233.81], ["M9", 50.146, 238.81], ["M9", 50.146, 243.81], ["M9", 50.146, 248.81], ["M9", 50.146, 253.81],
  ["M9", 93.346, 17.81], ["M9", 93.346, 22.81], ["M9", 93.346, 27.81], ["M9", 93.346, 32.81], ["M9", 93.346, 37.81],
  ["M9", 93.346, 104.21], ["M9", 93.346, 109.21], ["M9", 93.346, 114.21], ["M9", 93.346, 119.21], ["M9", 93.346, 124.21],
  ["M9", 93.346, 190.61], ["M9", 93.346, 195.61], ["M9", 93.346, 200.61], ["M9", 93.346, 205.61], ["M9", 93.346, 210.61],
  ["M9", 136.546, 61.01], ["M9", 136.546, 66.01], ["M9", 136.546, 71.01], ["M9", 136.546, 76.01], ["M9", 136.546, 81.01],
  ["M9", 136.546, 147.41], ["M9", 136.546, 152.41], ["M9", 136.546, 157.41], ["M9", 136.546, 162.41], ["M9", 136.546, 167.41],
  ["M9", 136.546, 233.81], ["M9", 136.546, 238.81], ["M9", 136.546, 243.81], ["M9", 136.546, 248.81], ["M9", 136.546, 253.81],
  ["M9", 179.746, 17.81], ["M9", 179.746, 22.81], ["M9", 179.746, 27.81], ["M9", 179.746, 32.81], ["M9", 179.746, 37.81],
  ["M9", 179.746, 104.21], ["M9", 179.746, 109.21], ["M9", 179.746, 114.21], ["M9", 179.746, 119.21], ["M9", 179.746, 124.21],
  ["M9", 179.746, 190.61], ["M9", 179.746, 195.61], ["M9", 179.746, 200.61], ["M9", 179.746, 205.61], ["M9", 179.746, 210.61],
  ["M9", 222.946, 61.01], ["M9", 222.946, 66.01], ["M9", 222.946, 71.01], ["M9", 222.946, 76.01], ["M9", 222.946, 81.01],
  ["M9", 222.946, 147.41], ["M9", 222.946, 152.41], ["M9", 222.946, 157.41], ["M9", 222.946, 162.41], ["M9", 222.946, 167.41],
  ["M9", 222.946, 233.81], ["M9", 222.946, 238.81], ["M9", 222.946, 243.81], ["M9", 222.946, 248.81], ["M9", 222.946, 253.81],
  ["M9", 266.146, 17.81], ["M9", 266.146, 22.81], ["M9", 266.146, 27.81], ["M9", 266.146, 32.81], ["M9", 266.146, 37.81],
  ["M9", 266.146, 104.21], ["M9", 266.146, 109.21], ["M9", 266.146, 114.21], ["M9", 266.146, 119.21], ["M9", 266.146, 124.21],
  ["M9", 266.146, 190.61], ["M9", 266.146, 195.61], ["M9", 266.146, 200.61], ["M9", 266.146, 205.61], ["M9", 266.146, 210.61],
  ["M9", 309.346, 61.01], ["M9", 309.346, 66.01], ["M9", 309.346, 71.01], ["M9", 309.346, 76.01], ["M9", 309.346, 81.01],
  ["M9", 309.346, 147.41], ["M9", 309.346, 152.41], ["M9", 309.346, 157.41], ["M9", 309.346, 162.41], ["M9", 309.346, 167.41],
  ["M9", 309.346, 233.81], ["M9", 309.346, 238.81], ["M9", 309.346, 243.81], ["M9", 309.346, 248.81], ["M9", 309.346, 253.81],
]
sources.VSS = [
  ["M9", 5.026, 61.01], ["M9", 5.026, 66.01], ["M9", 5.026, 71.01], ["M9", 5.026, 76.01], ["M9", 5.026, 81.01],
  ["M9", 5.026, 147.41], ["M9", 5.026, 152.41], ["M9", 5.026, 157.41], ["M9", 5.026, 162.41], ["M9", 5.026, 167.41],
  ["M9", 5.026, 233.81], ["M9", 5.026, 238.81], ["M9", 5.026, 243.81], ["M9", 5.026, 248.81], ["M9", 5.026, 253.81],
  ["M9", 48.226, 17.81], ["M9", 48.226, 22.81], ["M9", 48.226, 27.81], ["M9", 48.226, 32.81], ["M9", 48.226, 37.81],
  ["M9", 48.226, 104.21], ["M9", 48.226, 109.21], ["M9", 48.226, 114.21], ["M9", 48.226, 119.21], ["M9", 48.226, 124.21],
  ["M9", 48.226, 190.61], ["M9", 48.226, 195.61], ["M9", 48.226, 200.61], ["M9", 48.226, 205.61], ["M9", 48.226, 210.61],
  ["M9", 91.426, 61.01], ["M9", 91.426, 66.01], ["M9", 91.426, 71.01], ["M9", 91.426, 76.01], ["M9", 91.426, 81.01],
  ["M9", 91.426, 147.41], ["M9", 91.426, 152.41], ["M9", 91.426, 157.41], ["M9", 91.426, 162.41], ["M9", 91.426, 167.41],
  ["M9", 91.426, 233.81], ["M9", 91.426, 238.81], ["M9", 91.426, 243.81], ["M9", 91.426, 248.81], ["M9", 91.426, 253.81],
  ["M9", 134.626, 17.81], ["M9", 134.626, 22.81], ["M9", 134.626, 27.81], ["M9", 134.626, 32.81], ["M9", 134.626, 37.81],
  ["M9", 134.626, 104.21], ["M9", 134.626, 109.21], ["M9", 134.626, 114.21], ["M9", 134.626, 119.21], ["M9", 134.626, 124.21],
  ["M9", 134.626, 190.61], ["M9", 134.626, 195.61], ["M9", 134.626, 200.61], ["M9", 134.626, 205.61], ["M9", 134.626, 210.61],
  ["M9", 177.826, 61.01], ["M9", 177.826, 66.01], ["M9", 177.826, 71.01], ["M9", 177.826, 76.01], ["M9", 177.826, 81.01],
  ["M9", 177.826, 147.41], ["M9", 177.826, 152.41], ["M9", 177.826, 157.41], ["M9", 177.826, 162.41], ["M9", 177.826, 167.41],
  ["M9", 177.826, 233.81], ["M9", 177.826, 238.81], ["M9", 177.826, 243.81], ["M9", 177.826, 248.81], ["M9", 177.826, 253.81],
  ["M9", 221.026, 17.81], ["M9", 221.026, 22.81], ["M9", 221.026, 27.81], ["M9", 221.026, 32.81], ["M9", 221.026, 37.81],
  ["M9", 221.026, 104.21], ["M9", 221.026, 109.21], ["M9", 221.026, 114.21], ["M9", 221.026, 119.21], ["M9", 221.026, 124.21],
  ["M9", 221.026, 190.61], ["M9", 221.026, 195.61], ["M9", 221.026, 200.61], ["M9", 221.026, 205.61], ["M9", 221.026, 210.61],
  ["M9", 264.226, 61.01], ["M9", 264.226, 66.01], ["M9", 264.226, 71.01], ["M9", 264.226, 76.01], ["M9", 264.226, 81.01],
  ["M9", 264.226, 147.41], ["M9", 264.226, 152.41], ["M9", 264.226, 157.41], ["M9", 264.226, 162.41], ["M9", 264.226, 167.41],
  ["M9", 264.226, 233.81], ["M9", 264.226, 238.81], ["M9", 264.226, 243.81], ["M9", 264.226, 248.81], ["M9", 264.226, 253.81],
  ["M9", 307.426, 17.81], ["M9", 307.426, 22.81], ["M9", 307.426, 27.81], ["M9", 307.426, 32.81], ["M9", 307.426, 37.81],
  ["M9", 307.426, 104.21], ["M9", 307.426, 109.21], ["M9", 307.426, 114.21], ["M9", 307.426, 119.21], ["M9", 307.426, 124.21],
  ["M9", 307.426, 190.61], ["M9", 307.426, 195.61], ["M9", 307.426, 200.61], ["M9", 307.426, 205.61], ["M9", 307.426, 210.61],
]

# structure
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "the control slave answers every access with OKAY, as the interface manual states, so both response buses are tied"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]", "csr_wstrb"]
reason = "registers are word aligned and written whole, so the two low address bits and the strobes are ignored, and no register holds write data bits 29 to 31, as the interface manual states"
