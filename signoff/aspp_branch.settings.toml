# modes
[[mode]]
name = "func"
sdc = ["constraints/aspp_branch.sdc"]
vars = { SCAN_EN_VALUE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/aspp_branch_shift.sdc"]

# Scan capture is the shift constraints with scan_en free, so that its paths into the scan flops and
# clock gates are timed at the shift period.
[[mode]]
name = "capture"
sdc = ["constraints/aspp_branch_shift.sdc"]
vars = { SCAN_CAPTURE = "1" }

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
modes = ["func", "shift", "capture"]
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

# every port in scan shift and capture, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan capture clock
# The limits give clocks for the functional and shift modes only. The capture mode runs at the shift
# period with the same tester, so it takes the shift mode's bars.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

# supply
# The top reaches the partition's M6 supply pins only through the via arrays
# under its own M7 straps (10.8 um pitch, VSS 2.0 um and VDD 2.672 um from
# the top's core edge), so those crossings are the feed points, not the whole
# pins. They are given as the mirrored copies see them, whose drop was the
# larger of the two orientations, and must follow the top's M7 straps and
# the partitions' places.
[power]
sources.VDD = [
    ["M6", 7.75, 1.977], ["M6", 18.55, 1.977], ["M6", 29.35, 1.977], ["M6", 40.15, 1.977], ["M6", 50.95, 1.977], ["M6", 61.75, 1.977], ["M6", 72.55, 1.977], ["M6", 83.35, 1.977], ["M6", 94.15, 1.977], ["M6", 104.95, 1.977], ["M6", 115.75, 1.977], ["M6", 126.55, 1.977], ["M6", 137.35, 1.977],
    ["M6", 7.75, 7.377], ["M6", 18.55, 7.377], ["M6", 29.35, 7.377], ["M6", 40.15, 7.377], ["M6", 50.95, 7.377], ["M6", 61.75, 7.377], ["M6", 72.55, 7.377], ["M6", 83.35, 7.377], ["M6", 94.15, 7.377], ["M6", 104.95, 7.377], ["M6", 115.75, 7.377], ["M6", 126.55, 7.377], ["M6", 137.35, 7.377],
    ["M6", 7.75, 12.777], ["M6", 18.55, 12.777], ["M6", 29.35, 12.777], ["M6", 40.15, 12.777], ["M6", 50.95, 12.777], ["M6", 61.75, 12.777], ["M6", 72.55, 12.777], ["M6", 83.35, 12.777], ["M6", 94.15, 12.777], ["M6", 104.95, 12.777], ["M6", 115.75, 12.777], ["M6", 126.55, 12.777], ["M6", 137.35, 12.777],
    ["M6", 7.75, 18.177], ["M6", 18.55, 18.177], ["M6", 29.35, 18.177], ["M6", 40.15, 18.177], ["M6", 50.95, 18.177], ["M6", 61.75, 18.177], ["M6", 72.55, 18.177], ["M6", 83.35, 18.177], ["M6", 94.15, 18.177], ["M6", 104.95, 18.177], ["M6", 115.75, 18.177], ["M6", 126.55, 18.177], ["M6", 137.35, 18.177],
    ["M6", 7.75, 23.577], ["M6", 18.55, 23.577], ["M6", 29.35, 23.577], ["M6", 40.15, 23.577], ["M6", 50.95, 23.577], ["M6", 61.75, 23.577], ["M6", 72.55, 23.577], ["M6", 83.35, 23.577], ["M6", 94.15, 23.577], ["M6", 104.95, 23.577], ["M6", 115.75, 23.577], ["M6", 126.55, 23.577], ["M6", 137.35, 23.577],
    ["M6", 7.75, 28.977], ["M6", 18.55, 28.977], ["M6", 29.35, 28.977], ["M6", 40.15, 28.977], ["M6", 50.95, 28.977], ["M6", 61.75, 28.977], ["M6", 72.55, 28.977], ["M6", 83.35, 28.977], ["M6", 94.15, 28.977], ["M6", 104.95, 28.977], ["M6", 115.75, 28.977], ["M6", 126.55, 28.977], ["M6", 137.35, 28.977],
    ["M6", 7.75, 34.377], ["M6", 18.55, 34.377], ["M6", 29.35, 34.377], ["M6", 40.15, 34.377], ["M6", 50.95, 34.377], ["M6", 61.75, 34.377], ["M6", 72.55, 34.377], ["M6", 83.35, 34.377], ["M6", 94.15, 34.377], ["M6", 104.95, 34.377], ["M6", 115.75, 34.377], ["M6", 126.55, 34.377], ["M6", 137.35, 34.377],
    ["M6", 7.75, 39.777], ["M6", 18.55, 39.777], ["M6", 29.35, 39.777], ["M6", 40.15, 39.777], ["M6", 50.95, 39.777], ["M6", 61.75, 39.777], ["M6", 72.55, 39.777], ["M6", 83.35, 39.777], ["M6", 94.15, 39.777], ["M6", 104.95, 39.777], ["M6", 115.75, 39.777], ["M6", 126.55, 39.777], ["M6", 137.35, 39.777],
    ["M6", 7.75, 45.177], ["M6", 18.55, 45.177], ["M6", 29.35, 45.177], ["M6", 40.15, 45.177], ["M6", 50.95, 45.177], ["M6", 61.75, 45.177], ["M6", 72.55, 45.177], ["M6", 83.35, 45.177], ["M6", 94.15, 45.177], ["M6", 104.95, 45.177], ["M6", 115.75, 45.177], ["M6", 126.55, 45.177], ["M6", 137.35, 45.177],
    ["M6", 7.75, 50.577], ["M6", 18.55, 50.577], ["M6", 29.35, 50.577], ["M6", 40.15, 50.577], ["M6", 50.95, 50.577], ["M6", 61.75, 50.577], ["M6", 72.55, 50.577], ["M6", 83.35, 50.577], ["M6", 94.15, 50.577], ["M6", 104.95, 50.577], ["M6", 115.75, 50.577], ["M6", 126.55, 50.577], ["M6", 137.35, 50.577],
    ["M6", 7.75, 55.977], ["M6", 18.55, 55.977], ["M6", 29.35, 55.977], ["M6", 40.15, 55.977], ["M6", 50.95, 55.977], ["M6", 61.75, 55.977], ["M6", 72.55, 55.977], ["M6", 83.35, 55.977], ["M6", 94.15, 55.977], ["M6", 104.95, 55.977], ["M6", 115.75, 55.977], ["M6", 126.55, 55.977], ["M6", 137.35, 55.977],
    ["M6", 7.75, 61.377], ["M6", 18.55, 61.377], ["M6", 29.35, 61.377], ["M6", 40.15, 61.377], ["M6", 50.95, 61.377], ["M6", 61.75, 61.377], ["M6", 72.55, 61.377], ["M6", 83.35, 61.377], ["M6", 94.15, 61.377], ["M6", 104.95, 61.377], ["M6", 115.75, 61.377], ["M6", 126.55, 61.377], ["M6", 137.35, 61.377],
    ["M6", 7.75, 66.777], ["M6", 18.55, 66.777], ["M6", 29.35, 66.777], ["M6", 40.15, 66.777], ["M6", 50.95, 66.777], ["M6", 61.75, 66.777], ["M6", 72.55, 66.777], ["M6", 83.35, 66.777], ["M6", 94.15, 66.777], ["M6", 104.95, 66.777], ["M6", 115.75, 66.777], ["M6", 126.55, 66.777], ["M6", 137.35, 66.777],
    ["M6", 7.75, 72.177], ["M6", 18.55, 72.177], ["M6", 29.35, 72.177], ["M6", 40.15, 72.177], ["M6", 50.95, 72.177], ["M6", 61.75, 72.177], ["M6", 72.55, 72.177], ["M6", 83.35, 72.177], ["M6", 94.15, 72.177], ["M6", 104.95, 72.177], ["M6", 115.75, 72.177], ["M6", 126.55, 72.177], ["M6", 137.35, 72.177],
    ["M6", 7.75, 77.577], ["M6", 18.55, 77.577], ["M6", 29.35, 77.577], ["M6", 40.15, 77.577], ["M6", 50.95, 77.577], ["M6", 61.75, 77.577], ["M6", 72.55, 77.577], ["M6", 83.35, 77.577], ["M6", 94.15, 77.577], ["M6", 104.95, 77.577], ["M6", 115.75, 77.577], ["M6", 126.55, 77.577], ["M6", 137.35, 77.577],
    ["M6", 7.75, 82.977], ["M6", 18.55, 82.977], ["M6", 29.35, 82.977], ["M6", 40.15, 82.977], ["M6", 50.95, 82.977], ["M6", 61.75, 82.977], ["M6", 72.55, 82.977], ["M6", 83.35, 82.977], ["M6", 94.15, 82.977], ["M6", 104.95, 82.977], ["M6", 115.75, 82.977], ["M6", 126.55, 82.977], ["M6", 137.35, 82.977],
    ["M6", 7.75, 88.377], ["M6", 18.55, 88.377], ["M6", 29.35, 88.377], ["M6", 40.15, 88.377], ["M6", 50.95, 88.377], ["M6", 61.75, 88.377], ["M6", 72.55, 88.377], ["M6", 83.35, 88.377], ["M6", 94.15, 88.377], ["M6", 104.95, 88.377], ["M6", 115.75, 88.377], ["M6", 126.55, 88.377], ["M6", 137.35, 88.377],
    ["M6", 7.75, 93.777], ["M6", 18.55, 93.777], ["M6", 29.35, 93.777], ["M6", 40.15, 93.777], ["M6", 50.95, 93.777], ["M6", 61.75, 93.777], ["M6", 72.55, 93.777], ["M6", 83.35, 93.777], ["M6", 94.15, 93.777], ["M6", 104.95, 93.777], ["M6", 115.75, 93.777], ["M6", 126.55, 93.777], ["M6", 137.35, 93.777],
]
sources.VSS = [
    ["M6", 8.422, 1.593], ["M6", 19.222, 1.593], ["M6", 30.022, 1.593], ["M6", 40.822, 1.593], ["M6", 51.622, 1.593], ["M6", 62.422, 1.593], ["M6", 73.222, 1.593], ["M6", 84.022, 1.593], ["M6", 94.822, 1.593], ["M6", 105.622, 1.593], ["M6", 116.422, 1.593], ["M6", 127.222, 1.593], ["M6", 138.022, 1.593],
    ["M6", 8.422, 6.993], ["M6", 19.222, 6.993], ["M6", 30.022, 6.993], ["M6", 40.822, 6.993], ["M6", 51.622, 6.993], ["M6", 62.422, 6.993], ["M6", 73.222, 6.993], ["M6", 84.022, 6.993], ["M6", 94.822, 6.993], ["M6", 105.622, 6.993], ["M6", 116.422, 6.993], ["M6", 127.222, 6.993], ["M6", 138.022, 6.993],
    ["M6", 8.422, 12.393], ["M6", 19.222, 12.393], ["M6", 30.022, 12.393], ["M6", 40.822, 12.393], ["M6", 51.622, 12.393], ["M6", 62.422, 12.393], ["M6", 73.222, 12.393], ["M6", 84.022, 12.393], ["M6", 94.822, 12.393], ["M6", 105.622, 12.393], ["M6", 116.422, 12.393], ["M6", 127.222, 12.393], ["M6", 138.022, 12.393],
    ["M6", 8.422, 17.793], ["M6", 19.222, 17.793], ["M6", 30.022, 17.793], ["M6", 40.822, 17.793], ["M6", 51.622, 17.793], ["M6", 62.422, 17.793], ["M6", 73.222, 17.793], ["M6", 84.022, 17.793], ["M6", 94.822, 17.793], ["M6", 105.622, 17.793], ["M6", 116.422, 17.793], ["M6", 127.222, 17.793], ["M6", 138.022, 17.793],
    ["M6", 8.422, 23.193], ["M6", 19.222, 23.193], ["M6", 30.022, 23.193], ["M6", 40.822, 23.193], ["M6", 51.622, 23.193], ["M6", 62.422, 23.193], ["M6", 73.222, 23.193], ["M6", 84.022, 23.193], ["M6", 94.822, 23.193], ["M6", 105.622, 23.193], ["M6", 116.422, 23.193], ["M6", 127.222, 23.193], ["M6", 138.022, 23.193],
    ["M6", 8.422, 28.593], ["M6", 19.222, 28.593], ["M6", 30.022, 28.593], ["M6", 40.822, 28.593], ["M6", 51.622, 28.593], ["M6", 62.422, 28.593], ["M6", 73.222, 28.593], ["M6", 84.022, 28.593], ["M6", 94.822, 28.593], ["M6", 105.622, 28.593], ["M6", 116.422, 28.593], ["M6", 127.222, 28.593], ["M6", 138.022, 28.593],
    ["M6", 8.422, 33.993], ["M6", 19.222, 33.993], ["M6", 30.022, 33.993], ["M6", 40.822, 33.993], ["M6", 51.622, 33.993], ["M6", 62.422, 33.993], ["M6", 73.222, 33.993], ["M6", 84.022, 33.993], ["M6", 94.822, 33.993], ["M6", 105.622, 33.993], ["M6", 116.422, 33.993], ["M6", 127.222, 33.993], ["M6", 138.022, 33.993],
    ["M6", 8.422, 39.393], ["M6", 19.222, 39.393], ["M6", 30.022, 39.393], ["M6", 40.822, 39.393], ["M6", 51.622, 39.393], ["M6", 62.422, 39.393], ["M6", 73.222, 39.393], ["M6", 84.022, 39.393], ["M6", 94.822, 39.393], ["M6", 105.622, 39.393], ["M6", 116.422, 39.393], ["M6", 127.222, 39.393], ["M6", 138.022, 39.393],
    ["M6", 8.422, 44.793], ["M6", 19.222, 44.793], ["M6", 30.022, 44.793], ["M6", 40.822, 44.793], ["M6", 51.622, 44.793], ["M6", 62.422, 44.793], ["M6", 73.222, 44.793], ["M6", 84.022, 44.793], ["M6", 94.822, 44.793], ["M6", 105.622, 44.793], ["M6", 116.422, 44.793], ["M6", 127.222, 44.793], ["M6", 138.022, 44.793],
    ["M6", 8.422, 50.193], ["M6", 19.222, 50.193], ["M6", 30.022, 50.193], ["M6", 40.822, 50.193], ["M6", 51.622, 50.193], ["M6", 62.422, 50.193], ["M6", 73.222, 50.193], ["M6", 84.022, 50.193], ["M6", 94.822, 50.193], ["M6", 105.622, 50.193], ["M6", 116.422, 50.193], ["M6", 127.222, 50.193], ["M6", 138.022, 50.193],
    ["M6", 8.422, 55.593], ["M6", 19.222, 55.593], ["M6", 30.022, 55.593], ["M6", 40.822, 55.593], ["M6", 51.622, 55.593], ["M6", 62.422, 55.593], ["M6", 73.222, 55.593], ["M6", 84.022, 55.593], ["M6", 94.822, 55.593], ["M6", 105.622, 55.593], ["M6", 116.422, 55.593], ["M6", 127.222, 55.593], ["M6", 138.022, 55.593],
    ["M6", 8.422, 60.993], ["M6", 19.222, 60.993], ["M6", 30.022, 60.993], ["M6", 40.822, 60.993], ["M6", 51.622, 60.993], ["M6", 62.422, 60.993], ["M6", 73.222, 60.993], ["M6", 84.022, 60.993], ["M6", 94.822, 60.993], ["M6", 105.622, 60.993], ["M6", 116.422, 60.993], ["M6", 127.222, 60.993], ["M6", 138.022, 60.993],
    ["M6", 8.422, 66.393], ["M6", 19.222, 66.393], ["M6", 30.022, 66.393], ["M6", 40.822, 66.393], ["M6", 51.622, 66.393], ["M6", 62.422, 66.393], ["M6", 73.222, 66.393], ["M6", 84.022, 66.393], ["M6", 94.822, 66.393], ["M6", 105.622, 66.393], ["M6", 116.422, 66.393], ["M6", 127.222, 66.393], ["M6", 138.022, 66.393],
    ["M6", 8.422, 71.793], ["M6", 19.222, 71.793], ["M6", 30.022, 71.793], ["M6", 40.822, 71.793], ["M6", 51.622, 71.793], ["M6", 62.422, 71.793], ["M6", 73.222, 71.793], ["M6", 84.022, 71.793], ["M6", 94.822, 71.793], ["M6", 105.622, 71.793], ["M6", 116.422, 71.793], ["M6", 127.222, 71.793], ["M6", 138.022, 71.793],
    ["M6", 8.422, 77.193], ["M6", 19.222, 77.193], ["M6", 30.022, 77.193], ["M6", 40.822, 77.193], ["M6", 51.622, 77.193], ["M6", 62.422, 77.193], ["M6", 73.222, 77.193], ["M6", 84.022, 77.193], ["M6", 94.822, 77.193], ["M6", 105.622, 77.193], ["M6", 116.422, 77.193], ["M6", 127.222, 77.193], ["M6", 138.022, 77.193],
    ["M6", 8.422, 82.593], ["M6", 19.222, 82.593], ["M6", 30.022, 82.593], ["M6", 40.822, 82.593], ["M6", 51.622, 82.593], ["M6", 62.422, 82.593], ["M6", 73.222, 82.593], ["M6", 84.022, 82.593], ["M6", 94.822, 82.593], ["M6", 105.622, 82.593], ["M6", 116.422, 82.593], ["M6", 127.222, 82.593], ["M6", 138.022, 82.593],
    ["M6", 8.422, 87.993], ["M6", 19.222, 87.993], ["M6", 30.022, 87.993], ["M6", 40.822, 87.993], ["M6", 51.622, 87.993], ["M6", 62.422, 87.993], ["M6", 73.222, 87.993], ["M6", 84.022, 87.993], ["M6", 94.822, 87.993], ["M6", 105.622, 87.993], ["M6", 116.422, 87.993], ["M6", 127.222, 87.993], ["M6", 138.022, 87.993],
    ["M6", 8.422, 93.393], ["M6", 19.222, 93.393], ["M6", 30.022, 93.393], ["M6", 40.822, 93.393], ["M6", 51.622, 93.393], ["M6", 62.422, 93.393], ["M6", 73.222, 93.393], ["M6", 84.022, 93.393], ["M6", 94.822, 93.393], ["M6", 105.622, 93.393], ["M6", 116.422, 93.393], ["M6", 127.222, 93.393], ["M6", 138.022, 93.393],
]
