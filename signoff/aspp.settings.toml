# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN_VALUE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan capture is the shift constraints with scan_en free, so that its paths into the scan flops and
# clock gates are timed at the shift period.
[[mode]]
name = "capture"
sdc = ["constraints/shift.sdc"]
vars = { SCAN_CAPTURE = "1" }

# scan capture
# The limits give clocks and ports for the functional and shift modes only. The capture mode runs at
# the shift period with the same tester, so it takes the shift mode's bars.
[[timing.clock]]
name = ["*"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["core_clk"]
modes = ["capture"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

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
# it, on a 43.2 um pitch both ways (a fine-pitch copper pillar array, eight times the pitch of the
# block's M9 straps, so that every bump lands on the same straps). VDD and VSS alternate in a
# checkerboard, which keeps every point within 43.2 um of a bump of each rail and pairs every bump
# with a return beside it. A bump's pad is 20 um across and joins every M9 strap of its own net under
# it, each at five points 4 um apart. The points are written by scripts/bump_sources.py from the
# top's M9 straps.
[power]
sources.VDD = [
  ["M9", 15.526, 19.80], ["M9", 15.526, 23.80], ["M9", 15.526, 27.80], ["M9", 15.526, 31.80], ["M9", 15.526, 35.80],
  ["M9", 10.126, 19.80], ["M9", 10.126, 23.80], ["M9", 10.126, 27.80], ["M9", 10.126, 31.80], ["M9", 10.126, 35.80],
  ["M9", 4.726, 19.80], ["M9", 4.726, 23.80], ["M9", 4.726, 27.80], ["M9", 4.726, 31.80], ["M9", 4.726, 35.80],
  ["M9", 15.526, 106.20], ["M9", 15.526, 110.20], ["M9", 15.526, 114.20], ["M9", 15.526, 118.20], ["M9", 15.526, 122.20],
  ["M9", 10.126, 106.20], ["M9", 10.126, 110.20], ["M9", 10.126, 114.20], ["M9", 10.126, 118.20], ["M9", 10.126, 122.20],
  ["M9", 4.726, 106.20], ["M9", 4.726, 110.20], ["M9", 4.726, 114.20], ["M9", 4.726, 118.20], ["M9", 4.726, 122.20],
  ["M9", 15.526, 192.60], ["M9", 15.526, 196.60], ["M9", 15.526, 200.60], ["M9", 15.526, 204.60], ["M9", 15.526, 208.60],
  ["M9", 10.126, 192.60], ["M9", 10.126, 196.60], ["M9", 10.126, 200.60], ["M9", 10.126, 204.60], ["M9", 10.126, 208.60],
  ["M9", 4.726, 192.60], ["M9", 4.726, 196.60], ["M9", 4.726, 200.60], ["M9", 4.726, 204.60], ["M9", 4.726, 208.60],
  ["M9", 58.726, 63.00], ["M9", 58.726, 67.00], ["M9", 58.726, 71.00], ["M9", 58.726, 75.00], ["M9", 58.726, 79.00],
  ["M9", 53.326, 63.00], ["M9", 53.326, 67.00], ["M9", 53.326, 71.00], ["M9", 53.326, 75.00], ["M9", 53.326, 79.00],
  ["M9", 47.926, 63.00], ["M9", 47.926, 67.00], ["M9", 47.926, 71.00], ["M9", 47.926, 75.00], ["M9", 47.926, 79.00],
  ["M9", 42.526, 63.00], ["M9", 42.526, 67.00], ["M9", 42.526, 71.00], ["M9", 42.526, 75.00], ["M9", 42.526, 79.00],
  ["M9", 58.726, 149.40], ["M9", 58.726, 153.40], ["M9", 58.726, 157.40], ["M9", 58.726, 161.40], ["M9", 58.726, 165.40],
  ["M9", 53.326, 149.40], ["M9", 53.326, 153.40], ["M9", 53.326, 157.40], ["M9", 53.326, 161.40], ["M9", 53.326, 165.40],
  ["M9", 47.926, 149.40], ["M9", 47.926, 153.40], ["M9", 47.926, 157.40], ["M9", 47.926, 161.40], ["M9", 47.926, 165.40],
  ["M9", 42.526, 149.40], ["M9", 42.526, 153.40], ["M9", 42.526, 157.40], ["M9", 42.526, 161.40], ["M9", 42.526, 165.40],
  ["M9", 58.726, 235.80], ["M9", 58.726, 239.80], ["M9", 58.726, 243.80], ["M9", 58.726, 247.80], ["M9", 58.726, 251.80],
  ["M9", 53.326, 235.80], ["M9", 53.326, 239.80], ["M9", 53.326, 243.80], ["M9", 53.326, 247.80], ["M9", 53.326, 251.80],
  ["M9", 47.926, 235.80], ["M9", 47.926, 239.80], ["M9", 47.926, 243.80], ["M9", 47.926, 247.80], ["M9", 47.926, 251.80],
  ["M9", 42.526, 235.80], ["M9", 42.526, 239.80], ["M9", 42.526, 243.80], ["M9", 42.526, 247.80], ["M9", 42.526, 251.80],
  ["M9", 101.926, 19.80], ["M9", 101.926, 23.80], ["M9", 101.926, 27.80], ["M9", 101.926, 31.80], ["M9", 101.926, 35.80],
  ["M9", 96.526, 19.80], ["M9", 96.526, 23.80], ["M9", 96.526, 27.80], ["M9", 96.526, 31.80], ["M9", 96.526, 35.80],
  ["M9", 91.126, 19.80], ["M9", 91.126, 23.80], ["M9", 91.126, 27.80], ["M9", 91.126, 31.80], ["M9", 91.126, 35.80],
  ["M9", 85.726, 19.80], ["M9", 85.726, 23.80], ["M9", 85.726, 27.80], ["M9", 85.726, 31.80], ["M9", 85.726, 35.80],
  ["M9", 101.926, 106.20], ["M9", 101.926, 110.20], ["M9", 101.926, 114.20], ["M9", 101.926, 118.20], ["M9", 101.926, 122.20],
  ["M9", 96.526, 106.20], ["M9", 96.526, 110.20], ["M9", 96.526, 114.20], ["M9", 96.526, 118.20], ["M9", 96.526, 122.20],
  ["M9", 91.126, 106.20], ["M9", 91.126, 110.20], ["M9", 91.126, 114.20], ["M9", 91.126, 118.20], ["M9", 91.126, 122.20],
  ["M9", 85.726, 106.20], ["M9", 85.726, 110.20], ["M9", 85.726, 114.20], ["M9", 85.726, 118.20], ["M9", 85.726, 122.20],
  ["M9", 101.926, 192.60], ["M9", 101.926, 196.60], ["M9", 101.926, 200.60], ["M9", 101.926, 204.60], ["M9", 101.926, 208.60],
  ["M9", 96.526, 192.60], ["M9", 96.526, 196.60], ["M9", 96.526, 200.60], ["M9", 96.526, 204.60], ["M9", 96.526, 208.60],
  ["M9", 91.126, 192.60], ["M9", 91.126, 196.60], ["M9", 91.126, 200.60], ["M9", 91.126, 204.60], ["M9", 91.126, 208.60],
  ["M9", 85.726, 192.60], ["M9", 85.726, 196.60], ["M9", 85.726, 200.60], ["M9", 85.726, 204.60], ["M9", 85.726, 208.60],
  ["M9", 145.126, 63.00], ["M9", 145.126, 67.00], ["M9", 145.126, 71.00], ["M9", 145.126, 75.00], ["M9", 145.126, 79.00],
  ["M9", 139.726, 63.00], ["M9", 139.726, 67.00], ["M9", 139.726, 71.00], ["M9", 139.726, 75.00], ["M9", 139.726, 79.00],
  ["M9", 134.326, 63.00], ["M9", 134.326, 67.00], ["M9", 134.326, 71.00], ["M9", 134.326, 75.00], ["M9", 134.326, 79.00],
  ["M9", 128.926, 63.00], ["M9", 128.926, 67.00], ["M9", 128.926, 71.00], ["M9", 128.926, 75.00], ["M9", 128.926, 79.00],
  ["M9", 145.126, 149.40], ["M9", 145.126, 153.40], ["M9", 145.126, 157.40], ["M9", 145.126, 161.40], ["M9", 145.126, 165.40],
  ["M9", 139.726, 149.40], ["M9", 139.726, 153.40], ["M9", 139.726, 157.40], ["M9", 139.726, 161.40], ["M9", 139.726, 165.40],
  ["M9", 134.326, 149.40], ["M9", 134.326, 153.40], ["M9", 134.326, 157.40], ["M9", 134.326, 161.40], ["M9", 134.326, 165.40],
  ["M9", 128.926, 149.40], ["M9", 128.926, 153.40], ["M9", 128.926, 157.40], ["M9", 128.926, 161.40], ["M9", 128.926, 165.40],
  ["M9", 145.126, 235.80], ["M9", 145.126, 239.80], ["M9", 145.126, 243.80], ["M9", 145.126, 247.80], ["M9", 145.126, 251.80],
  ["M9", 139.726, 235.80], ["M9", 139.726, 239.80], ["M9", 139.726, 243.80], ["M9", 139.726, 247.80], ["M9", 139.726, 251.80],
  ["M9", 134.326, 235.80], ["M9", 134.326, 239.80], ["M9", 134.326, 243.80], ["M9", 134.326, 247.80], ["M9", 134.326, 251.80],
  ["M9", 128.926, 235.80], ["M9", 128.926, 239.80], ["M9", 128.926, 243.80], ["M9", 128.926, 247.80], ["M9", 128.926, 251.80],
  ["M9", 188.326, 19.80], ["M9", 188.326, 23.80], ["M9", 188.326, 27.80], ["M9", 188.326, 31.80], ["M9", 188.326, 35.80],
  ["M9", 182.926, 19.80], ["M9", 182.926, 23.80], ["M9", 182.926, 27.80], ["M9", 182.926, 31.80], ["M9", 182.926, 35.80],
  ["M9", 177.526, 19.80], ["M9", 177.526, 23.80], ["M9", 177.526, 27.80], ["M9", 177.526, 31.80], ["M9", 177.526, 35.80],
  ["M9", 172.126, 19.80], ["M9", 172.126, 23.80], ["M9", 172.126, 27.80], ["M9", 172.126, 31.80], ["M9", 172.126, 35.80],
  ["M9", 188.326, 106.20], ["M9", 188.326, 110.20], ["M9", 188.326, 114.20], ["M9", 188.326, 118.20], ["M9", 188.326, 122.20],
  ["M9", 182.926, 106.20], ["M9", 182.926, 110.20], ["M9", 182.926, 114.20], ["M9", 182.926, 118.20], ["M9", 182.926, 122.20],
  ["M9", 177.526, 106.20], ["M9", 177.526, 110.20], ["M9", 177.526, 114.20], ["M9", 177.526, 118.20], ["M9", 177.526, 122.20],
  ["M9", 172.126, 106.20], ["M9", 172.126, 110.20], ["M9", 172.126, 114.20], ["M9", 172.126, 118.20], ["M9", 172.126, 122.20],
  ["M9", 188.326, 192.60], ["M9", 188.326, 196.60], ["M9", 188.326, 200.60], ["M9", 188.326, 204.60], ["M9", 188.326, 208.60],
  ["M9", 182.926, 192.60], ["M9", 182.926, 196.60], ["M9", 182.926, 200.60], ["M9", 182.926, 204.60], ["M9", 182.926, 208.60],
  ["M9", 177.526, 192.60], ["M9", 177.526, 196.60], ["M9", 177.526, 200.60], ["M9", 177.526, 204.60], ["M9", 177.526, 208.60],
  ["M9", 172.126, 192.60], ["M9", 172.126, 196.60], ["M9", 172.126, 200.60], ["M9", 172.126, 204.60], ["M9", 172.126, 208.60],
  ["M9", 231.526, 63.00], ["M9", 231.526, 67.00], ["M9", 231.526, 71.00], ["M9", 231.526, 75.00], ["M9", 231.526, 79.00],
  ["M9", 226.126, 63.00], ["M9", 226.126, 67.00], ["M9", 226.126, 71.00], ["M9", 226.126, 75.00], ["M9", 226.126, 79.00],
  ["M9", 220.726, 63.00], ["M9", 220.726, 67.00], ["M9", 220.726, 71.00], ["M9", 220.726, 75.00], ["M9", 220.726, 79.00],
  ["M9", 215.326, 63.00], ["M9", 215.326, 67.00], ["M9", 215.326, 71.00], ["M9", 215.326, 75.00], ["M9", 215.326, 79.00],
  ["M9", 231.526, 149.40], ["M9", 231.526, 153.40], ["M9", 231.526, 157.40], ["M9", 231.526, 161.40], ["M9", 231.526, 165.40],
  ["M9", 226.126, 149.40], ["M9", 226.126, 153.40], ["M9", 226.126, 157.40], ["M9", 226.126, 161.40], ["M9", 226.126, 165.40],
  ["M9", 220.726, 149.40], ["M9", 220.726, 153.40], ["M9", 220.726, 157.40], ["M9", 220.726, 161.40], ["M9", 220.726, 165.40],
  ["M9", 215.326, 149.40], ["M9", 215.326, 153.40], ["M9", 215.326, 157.40], ["M9", 215.326, 161.40], ["M9", 215.326, 165.40],
  ["M9", 231.526, 235.80], ["M9", 231.526, 239.80], ["M9", 231.526, 243.80], ["M9", 231.526, 247.80], ["M9", 231.526, 251.80],
  ["M9", 226.126, 235.80], ["M9", 226.126, 239.80], ["M9", 226.126, 243.80], ["M9", 226.126, 247.80], ["M9", 226.126, 251.80],
  ["M9", 220.726, 235.80], ["M9", 220.726, 239.80], ["M9", 220.726, 243.80], ["M9", 220.726, 247.80], ["M9", 220.726, 251.80],
  ["M9", 215.326, 235.80], ["M9", 215.326, 239.80], ["M9", 215.326, 243.80], ["M9", 215.326, 247.80], ["M9", 215.326, 251.80],
  ["M9", 274.726, 19.80], ["M9", 274.726, 23.80], ["M9", 274.726, 27.80], ["M9", 274.726, 31.80], ["M9", 274.726, 35.80],
  ["M9", 269.326, 19.80], ["M9", 269.326, 23.80], ["M9", 269.326, 27.80], ["M9", 269.326, 31.80], ["M9", 269.326, 35.80],
  ["M9", 263.926, 19.80], ["M9", 263.926, 23.80], ["M9", 263.926, 27.80], ["M9", 263.926, 31.80], ["M9", 263.926, 35.80],
  ["M9", 258.526, 19.80], ["M9", 258.526, 23.80], ["M9", 258.526, 27.80], ["M9", 258.526, 31.80], ["M9", 258.526, 35.80],
  ["M9", 274.726, 106.20], ["M9", 274.726, 110.20], ["M9", 274.726, 114.20], ["M9", 274.726, 118.20], ["M9", 274.726, 122.20],
  ["M9", 269.326, 106.20], ["M9", 269.326, 110.20], ["M9", 269.326, 114.20], ["M9", 269.326, 118.20], ["M9", 269.326, 122.20],
  ["M9", 263.926, 106.20], ["M9", 263.926, 110.20], ["M9", 263.926, 114.20], ["M9", 263.926, 118.20], ["M9", 263.926, 122.20],
  ["M9", 258.526, 106.20], ["M9", 258.526, 110.20], ["M9", 258.526, 114.20], ["M9", 258.526, 118.20], ["M9", 258.526, 122.20],
  ["M9", 274.726, 192.60], ["M9", 274.726, 196.60], ["M9", 274.726, 200.60], ["M9", 274.726, 204.60], ["M9", 274.726, 208.60],
  ["M9", 269.326, 192.60], ["M9", 269.326, 196.60], ["M9", 269.326, 200.60], ["M9", 269.326, 204.60], ["M9", 269.326, 208.60],
  ["M9", 263.926, 192.60], ["M9", 263.926, 196.60], ["M9", 263.926, 200.60], ["M9", 263.926, 204.60], ["M9", 263.926, 208.60],
  ["M9", 258.526, 192.60], ["M9", 258.526, 196.60], ["M9", 258.526, 200.60], ["M9", 258.526, 204.60], ["M9", 258.526, 208.60],
  ["M9", 317.926, 63.00], ["M9", 317.926, 67.00], ["M9", 317.926, 71.00], ["M9", 317.926, 75.00], ["M9", 317.926, 79.00],
  ["M9", 312.526, 63.00], ["M9", 312.526, 67.00], ["M9", 312.526, 71.00], ["M9", 312.526, 75.00], ["M9", 312.526, 79.00],
  ["M9", 307.126, 63.00], ["M9", 307.126, 67.00], ["M9", 307.126, 71.00], ["M9", 307.126, 75.00], ["M9", 307.126, 79.00],
  ["M9", 301.726, 63.00], ["M9", 301.726, 67.00], ["M9", 301.726, 71.00], ["M9", 301.726, 75.00], ["M9", 301.726, 79.00],
  ["M9", 317.926, 149.40], ["M9", 317.926, 153.40], ["M9", 317.926, 157.40], ["M9", 317.926, 161.40], ["M9", 317.926, 165.40],
  ["M9", 312.526, 149.40], ["M9", 312.526, 153.40], ["M9", 312.526, 157.40], ["M9", 312.526, 161.40], ["M9", 312.526, 165.40],
  ["M9", 307.126, 149.40], ["M9", 307.126, 153.40], ["M9", 307.126, 157.40], ["M9", 307.126, 161.40], ["M9", 307.126, 165.40],
  ["M9", 301.726, 149.40], ["M9", 301.726, 153.40], ["M9", 301.726, 157.40], ["M9", 301.726, 161.40], ["M9", 301.726, 165.40],
  ["M9", 317.926, 235.80], ["M9", 317.926, 239.80], ["M9", 317.926, 243.80], ["M9", 317.926, 247.80], ["M9", 317.926, 251.80],
  ["M9", 312.526, 235.80], ["M9", 312.526, 239.80], ["M9", 312.526, 243.80], ["M9", 312.526, 247.80], ["M9", 312.526, 251.80],
  ["M9", 307.126, 235.80], ["M9", 307.126, 239.80], ["M9", 307.126, 243.80], ["M9", 307.126, 247.80], ["M9", 307.126, 251.80],
  ["M9", 301.726, 235.80], ["M9", 301.726, 239.80], ["M9", 301.726, 243.80], ["M9", 301.726, 247.80], ["M9", 301.726, 251.80],
]
sources.VSS = [
  ["M9", 12.826, 63.00], ["M9", 12.826, 67.00], ["M9", 12.826, 71.00], ["M9", 12.826, 75.00], ["M9", 12.826, 79.00],
  ["M9", 7.426, 63.00], ["M9", 7.426, 67.00], ["M9", 7.426, 71.00], ["M9", 7.426, 75.00], ["M9", 7.426, 79.00],
  ["M9", 2.026, 63.00], ["M9", 2.026, 67.00], ["M9", 2.026, 71.00], ["M9", 2.026, 75.00], ["M9", 2.026, 79.00],
  ["M9", 12.826, 149.40], ["M9", 12.826, 153.40], ["M9", 12.826, 157.40], ["M9", 12.826, 161.40], ["M9", 12.826, 165.40],
  ["M9", 7.426, 149.40], ["M9", 7.426, 153.40], ["M9", 7.426, 157.40], ["M9", 7.426, 161.40], ["M9", 7.426, 165.40],
  ["M9", 2.026, 149.40], ["M9", 2.026, 153.40], ["M9", 2.026, 157.40], ["M9", 2.026, 161.40], ["M9", 2.026, 165.40],
  ["M9", 12.826, 235.80], ["M9", 12.826, 239.80], ["M9", 12.826, 243.80], ["M9", 12.826, 247.80], ["M9", 12.826, 251.80],
  ["M9", 7.426, 235.80], ["M9", 7.426, 239.80], ["M9", 7.426, 243.80], ["M9", 7.426, 247.80], ["M9", 7.426, 251.80],
  ["M9", 2.026, 235.80], ["M9", 2.026, 239.80], ["M9", 2.026, 243.80], ["M9", 2.026, 247.80], ["M9", 2.026, 251.80],
  ["M9", 56.026, 19.80], ["M9", 56.026, 23.80], ["M9", 56.026, 27.80], ["M9", 56.026, 31.80], ["M9", 56.026, 35.80],
  ["M9", 50.626, 19.80], ["M9", 50.626, 23.80], ["M9", 50.626, 27.80], ["M9", 50.626, 31.80], ["M9", 50.626, 35.80],
  ["M9", 45.226, 19.80], ["M9", 45.226, 23.80], ["M9", 45.226, 27.80], ["M9", 45.226, 31.80], ["M9", 45.226, 35.80],
  ["M9", 39.826, 19.80], ["M9", 39.826, 23.80], ["M9", 39.826, 27.80], ["M9", 39.826, 31.80], ["M9", 39.826, 35.80],
  ["M9", 56.026, 106.20], ["M9", 56.026, 110.20], ["M9", 56.026, 114.20], ["M9", 56.026, 118.20], ["M9", 56.026, 122.20],
  ["M9", 50.626, 106.20], ["M9", 50.626, 110.20], ["M9", 50.626, 114.20], ["M9", 50.626, 118.20], ["M9", 50.626, 122.20],
  ["M9", 45.226, 106.20], ["M9", 45.226, 110.20], ["M9", 45.226, 114.20], ["M9", 45.226, 118.20], ["M9", 45.226, 122.20],
  ["M9", 39.826, 106.20], ["M9", 39.826, 110.20], ["M9", 39.826, 114.20], ["M9", 39.826, 118.20], ["M9", 39.826, 122.20],
  ["M9", 56.026, 192.60], ["M9", 56.026, 196.60], ["M9", 56.026, 200.60], ["M9", 56.026, 204.60], ["M9", 56.026, 208.60],
  ["M9", 50.626, 192.60], ["M9", 50.626, 196.60], ["M9", 50.626, 200.60], ["M9", 50.626, 204.60], ["M9", 50.626, 208.60],
  ["M9", 45.226, 192.60], ["M9", 45.226, 196.60], ["M9", 45.226, 200.60], ["M9", 45.226, 204.60], ["M9", 45.226, 208.60],
  ["M9", 39.826, 192.60], ["M9", 39.826, 196.60], ["M9", 39.826, 200.60], ["M9", 39.826, 204.60], ["M9", 39.826, 208.60],
  ["M9", 99.226, 63.00], ["M9", 99.226, 67.00], ["M9", 99.226, 71.00], ["M9", 99.226, 75.00], ["M9", 99.226, 79.00],
  ["M9", 93.826, 63.00], ["M9", 93.826, 67.00], ["M9", 93.826, 71.00], ["M9", 93.826, 75.00], ["M9", 93.826, 79.00],
  ["M9", 88.426, 63.00], ["M9", 88.426, 67.00], ["M9", 88.426, 71.00], ["M9", 88.426, 75.00], ["M9", 88.426, 79.00],
  ["M9", 83.026, 63.00], ["M9", 83.026, 67.00], ["M9", 83.026, 71.00], ["M9", 83.026, 75.00], ["M9", 83.026, 79.00],
  ["M9", 99.226, 149.40], ["M9", 99.226, 153.40], ["M9", 99.226, 157.40], ["M9", 99.226, 161.40], ["M9", 99.226, 165.40],
  ["M9", 93.826, 149.40], ["M9", 93.826, 153.40], ["M9", 93.826, 157.40], ["M9", 93.826, 161.40], ["M9", 93.826, 165.40],
  ["M9", 88.426, 149.40], ["M9", 88.426, 153.40], ["M9", 88.426, 157.40], ["M9", 88.426, 161.40], ["M9", 88.426, 165.40],
  ["M9", 83.026, 149.40], ["M9", 83.026, 153.40], ["M9", 83.026, 157.40], ["M9", 83.026, 161.40], ["M9", 83.026, 165.40],
  ["M9", 99.226, 235.80], ["M9", 99.226, 239.80], ["M9", 99.226, 243.80], ["M9", 99.226, 247.80], ["M9", 99.226, 251.80],
  ["M9", 93.826, 235.80], ["M9", 93.826, 239.80], ["M9", 93.826, 243.80], ["M9", 93.826, 247.80], ["M9", 93.826, 251.80],
  ["M9", 88.426, 235.80], ["M9", 88.426, 239.80], ["M9", 88.426, 243.80], ["M9", 88.426, 247.80], ["M9", 88.426, 251.80],
  ["M9", 83.026, 235.80], ["M9", 83.026, 239.80], ["M9", 83.026, 243.80], ["M9", 83.026, 247.80], ["M9", 83.026, 251.80],
  ["M9", 142.426, 19.80], ["M9", 142.426, 23.80], ["M9", 142.426, 27.80], ["M9", 142.426, 31.80], ["M9", 142.426, 35.80],
  ["M9", 137.026, 19.80], ["M9", 137.026, 23.80], ["M9", 137.026, 27.80], ["M9", 137.026, 31.80], ["M9", 137.026, 35.80],
  ["M9", 131.626, 19.80], ["M9", 131.626, 23.80], ["M9", 131.626, 27.80], ["M9", 131.626, 31.80], ["M9", 131.626, 35.80],
  ["M9", 126.226, 19.80], ["M9", 126.226, 23.80], ["M9", 126.226, 27.80], ["M9", 126.226, 31.80], ["M9", 126.226, 35.80],
  ["M9", 142.426, 106.20], ["M9", 142.426, 110.20], ["M9", 142.426, 114.20], ["M9", 142.426, 118.20], ["M9", 142.426, 122.20],
  ["M9", 137.026, 106.20], ["M9", 137.026, 110.20], ["M9", 137.026, 114.20], ["M9", 137.026, 118.20], ["M9", 137.026, 122.20],
  ["M9", 131.626, 106.20], ["M9", 131.626, 110.20], ["M9", 131.626, 114.20], ["M9", 131.626, 118.20], ["M9", 131.626, 122.20],
  ["M9", 126.226, 106.20], ["M9", 126.226, 110.20], ["M9", 126.226, 114.20], ["M9", 126.226, 118.20], ["M9", 126.226, 122.20],
  ["M9", 142.426, 192.60], ["M9", 142.426, 196.60], ["M9", 142.426, 200.60], ["M9", 142.426, 204.60], ["M9", 142.426, 208.60],
  ["M9", 137.026, 192.60], ["M9", 137.026, 196.60], ["M9", 137.026, 200.60], ["M9", 137.026, 204.60], ["M9", 137.026, 208.60],
  ["M9", 131.626, 192.60], ["M9", 131.626, 196.60], ["M9", 131.626, 200.60], ["M9", 131.626, 204.60], ["M9", 131.626, 208.60],
  ["M9", 126.226, 192.60], ["M9", 126.226, 196.60], ["M9", 126.226, 200.60], ["M9", 126.226, 204.60], ["M9", 126.226, 208.60],
  ["M9", 185.626, 63.00], ["M9", 185.626, 67.00], ["M9", 185.626, 71.00], ["M9", 185.626, 75.00], ["M9", 185.626, 79.00],
  ["M9", 180.226, 63.00], ["M9", 180.226, 67.00], ["M9", 180.226, 71.00], ["M9", 180.226, 75.00], ["M9", 180.226, 79.00],
  ["M9", 174.826, 63.00], ["M9", 174.826, 67.00], ["M9", 174.826, 71.00], ["M9", 174.826, 75.00], ["M9", 174.826, 79.00],
  ["M9", 169.426, 63.00], ["M9", 169.426, 67.00], ["M9", 169.426, 71.00], ["M9", 169.426, 75.00], ["M9", 169.426, 79.00],
  ["M9", 185.626, 149.40], ["M9", 185.626, 153.40], ["M9", 185.626, 157.40], ["M9", 185.626, 161.40], ["M9", 185.626, 165.40],
  ["M9", 180.226, 149.40], ["M9", 180.226, 153.40], ["M9", 180.226, 157.40], ["M9", 180.226, 161.40], ["M9", 180.226, 165.40],
  ["M9", 174.826, 149.40], ["M9", 174.826, 153.40], ["M9", 174.826, 157.40], ["M9", 174.826, 161.40], ["M9", 174.826, 165.40],
  ["M9", 169.426, 149.40], ["M9", 169.426, 153.40], ["M9", 169.426, 157.40], ["M9", 169.426, 161.40], ["M9", 169.426, 165.40],
  ["M9", 185.626, 235.80], ["M9", 185.626, 239.80], ["M9", 185.626, 243.80], ["M9", 185.626, 247.80], ["M9", 185.626, 251.80],
  ["M9", 180.226, 235.80], ["M9", 180.226, 239.80], ["M9", 180.226, 243.80], ["M9", 180.226, 247.80], ["M9", 180.226, 251.80],
  ["M9", 174.826, 235.80], ["M9", 174.826, 239.80], ["M9", 174.826, 243.80], ["M9", 174.826, 247.80], ["M9", 174.826, 251.80],
  ["M9", 169.426, 235.80], ["M9", 169.426, 239.80], ["M9", 169.426, 243.80], ["M9", 169.426, 247.80], ["M9", 169.426, 251.80],
  ["M9", 228.826, 19.80], ["M9", 228.826, 23.80], ["M9", 228.826, 27.80], ["M9", 228.826, 31.80], ["M9", 228.826, 35.80],
  ["M9", 223.426, 19.80], ["M9", 223.426, 23.80], ["M9", 223.426, 27.80], ["M9", 223.426, 31.80], ["M9", 223.426, 35.80],
  ["M9", 218.026, 19.80], ["M9", 218.026, 23.80], ["M9", 218.026, 27.80], ["M9", 218.026, 31.80], ["M9", 218.026, 35.80],
  ["M9", 212.626, 19.80], ["M9", 212.626, 23.80], ["M9", 212.626, 27.80], ["M9", 212.626, 31.80], ["M9", 212.626, 35.80],
  ["M9", 228.826, 106.20], ["M9", 228.826, 110.20], ["M9", 228.826, 114.20], ["M9", 228.826, 118.20], ["M9", 228.826, 122.20],
  ["M9", 223.426, 106.20], ["M9", 223.426, 110.20], ["M9", 223.426, 114.20], ["M9", 223.426, 118.20], ["M9", 223.426, 122.20],
  ["M9", 218.026, 106.20], ["M9", 218.026, 110.20], ["M9", 218.026, 114.20], ["M9", 218.026, 118.20], ["M9", 218.026, 122.20],
  ["M9", 212.626, 106.20], ["M9", 212.626, 110.20], ["M9", 212.626, 114.20], ["M9", 212.626, 118.20], ["M9", 212.626, 122.20],
  ["M9", 228.826, 192.60], ["M9", 228.826, 196.60], ["M9", 228.826, 200.60], ["M9", 228.826, 204.60], ["M9", 228.826, 208.60],
  ["M9", 223.426, 192.60], ["M9", 223.426, 196.60], ["M9", 223.426, 200.60], ["M9", 223.426, 204.60], ["M9", 223.426, 208.60],
  ["M9", 218.026, 192.60], ["M9", 218.026, 196.60], ["M9", 218.026, 200.60], ["M9", 218.026, 204.60], ["M9", 218.026, 208.60],
  ["M9", 212.626, 192.60], ["M9", 212.626, 196.60], ["M9", 212.626, 200.60], ["M9", 212.626, 204.60], ["M9", 212.626, 208.60],
  ["M9", 272.026, 63.00], ["M9", 272.026, 67.00], ["M9", 272.026, 71.00], ["M9", 272.026, 75.00], ["M9", 272.026, 79.00],
  ["M9", 266.626, 63.00], ["M9", 266.626, 67.00], ["M9", 266.626, 71.00], ["M9", 266.626, 75.00], ["M9", 266.626, 79.00],
  ["M9", 261.226, 63.00], ["M9", 261.226, 67.00], ["M9", 261.226, 71.00], ["M9", 261.226, 75.00], ["M9", 261.226, 79.00],
  ["M9", 255.826, 63.00], ["M9", 255.826, 67.00], ["M9", 255.826, 71.00], ["M9", 255.826, 75.00], ["M9", 255.826, 79.00],
  ["M9", 272.026, 149.40], ["M9", 272.026, 153.40], ["M9", 272.026, 157.40], ["M9", 272.026, 161.40], ["M9", 272.026, 165.40],
  ["M9", 266.626, 149.40], ["M9", 266.626, 153.40], ["M9", 266.626, 157.40], ["M9", 266.626, 161.40], ["M9", 266.626, 165.40],
  ["M9", 261.226, 149.40], ["M9", 261.226, 153.40], ["M9", 261.226, 157.40], ["M9", 261.226, 161.40], ["M9", 261.226, 165.40],
  ["M9", 255.826, 149.40], ["M9", 255.826, 153.40], ["M9", 255.826, 157.40], ["M9", 255.826, 161.40], ["M9", 255.826, 165.40],
  ["M9", 272.026, 235.80], ["M9", 272.026, 239.80], ["M9", 272.026, 243.80], ["M9", 272.026, 247.80], ["M9", 272.026, 251.80],
  ["M9", 266.626, 235.80], ["M9", 266.626, 239.80], ["M9", 266.626, 243.80], ["M9", 266.626, 247.80], ["M9", 266.626, 251.80],
  ["M9", 261.226, 235.80], ["M9", 261.226, 239.80], ["M9", 261.226, 243.80], ["M9", 261.226, 247.80], ["M9", 261.226, 251.80],
  ["M9", 255.826, 235.80], ["M9", 255.826, 239.80], ["M9", 255.826, 243.80], ["M9", 255.826, 247.80], ["M9", 255.826, 251.80],
  ["M9", 315.226, 19.80], ["M9", 315.226, 23.80], ["M9", 315.226, 27.80], ["M9", 315.226, 31.80], ["M9", 315.226, 35.80],
  ["M9", 309.826, 19.80], ["M9", 309.826, 23.80], ["M9", 309.826, 27.80], ["M9", 309.826, 31.80], ["M9", 309.826, 35.80],
  ["M9", 304.426, 19.80], ["M9", 304.426, 23.80], ["M9", 304.426, 27.80], ["M9", 304.426, 31.80], ["M9", 304.426, 35.80],
  ["M9", 299.026, 19.80], ["M9", 299.026, 23.80], ["M9", 299.026, 27.80], ["M9", 299.026, 31.80], ["M9", 299.026, 35.80],
  ["M9", 315.226, 106.20], ["M9", 315.226, 110.20], ["M9", 315.226, 114.20], ["M9", 315.226, 118.20], ["M9", 315.226, 122.20],
  ["M9", 309.826, 106.20], ["M9", 309.826, 110.20], ["M9", 309.826, 114.20], ["M9", 309.826, 118.20], ["M9", 309.826, 122.20],
  ["M9", 304.426, 106.20], ["M9", 304.426, 110.20], ["M9", 304.426, 114.20], ["M9", 304.426, 118.20], ["M9", 304.426, 122.20],
  ["M9", 299.026, 106.20], ["M9", 299.026, 110.20], ["M9", 299.026, 114.20], ["M9", 299.026, 118.20], ["M9", 299.026, 122.20],
  ["M9", 315.226, 192.60], ["M9", 315.226, 196.60], ["M9", 315.226, 200.60], ["M9", 315.226, 204.60], ["M9", 315.226, 208.60],
  ["M9", 309.826, 192.60], ["M9", 309.826, 196.60], ["M9", 309.826, 200.60], ["M9", 309.826, 204.60], ["M9", 309.826, 208.60],
  ["M9", 304.426, 192.60], ["M9", 304.426, 196.60], ["M9", 304.426, 200.60], ["M9", 304.426, 204.60], ["M9", 304.426, 208.60],
  ["M9", 299.026, 192.60], ["M9", 299.026, 196.60], ["M9", 299.026, 200.60], ["M9", 299.026, 204.60], ["M9", 299.026, 208.60],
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
