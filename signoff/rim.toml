include = "signoff/rim.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/flow/synth/rim.v"
def = "build/flow/results/asap7/rim/base/6_final.def"
gds = "build/flow/results/asap7/rim/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# PORTS
# The specification's budgets stand in the limits. These add the integration assumption for every
# port (driver and load), the reset and scan ports in func, and all ports in shift.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# POWER
# Feed points are the bump pads on a 40 um checkerboard, 16 um square, at the M9 straps of their net
# that cross each pad (three points a strap). They follow the floorplan's outline and M9 pitch.
[power]
mode = "func"
sources.VDD = [
  ["M9", 19.160, 30.422],
  ["M9", 19.160, 35.755],
  ["M9", 19.160, 41.088],
  ["M9", 29.160, 30.422],
  ["M9", 29.160, 35.755],
  ["M9", 29.160, 41.088],
  ["M9", 59.160, 70.422],
  ["M9", 59.160, 75.755],
  ["M9", 59.160, 81.088],
  ["M9", 69.160, 70.422],
  ["M9", 69.160, 75.755],
  ["M9", 69.160, 81.088],
  ["M9", 99.160, 30.422],
  ["M9", 99.160, 35.755],
  ["M9", 99.160, 41.088],
  ["M9", 109.160, 30.422],
  ["M9", 109.160, 35.755],
  ["M9", 109.160, 41.088],
  ["M9", 139.160, 70.422],
  ["M9", 139.160, 75.755],
  ["M9", 139.160, 81.088],
  ["M9", 149.160, 70.422],
  ["M9", 149.160, 75.755],
  ["M9", 149.160, 81.088],
]
sources.VSS = [
  ["M9", 24.160, 70.422],
  ["M9", 24.160, 75.755],
  ["M9", 24.160, 81.088],
  ["M9", 64.160, 30.422],
  ["M9", 64.160, 35.755],
  ["M9", 64.160, 41.088],
  ["M9", 104.160, 70.422],
  ["M9", 104.160, 75.755],
  ["M9", 104.160, 81.088],
  ["M9", 144.160, 30.422],
  ["M9", 144.160, 35.755],
  ["M9", 144.160, 41.088],
]
