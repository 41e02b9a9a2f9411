include = "signoff/rim_portrait.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "axil_clk"]]
# Every tool gets six times its time, as in the 1.125 GHz configurations: with less, the proof
# against the RTL fell back to a reading that cannot pair the registers of two-dimensional arrays
# (runs/eco.rst).
patience = 6

[vars]
build = "build/portrait"

# The portrait derivative: release 1.2's RTL synthesized by the same script with the 1.125 GHz
# constraints, and laid out in the 2:3 outline in its own work tree (tools/portrait.mk).
[files]
synth = "$build/synth/rim.v"
def = "$build/results/asap7/rim/portrait/6_final.def"
gds = "$build/results/asap7/rim/portrait/6_final.gds"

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
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after global placement and ordered again after the clock tree"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp"]
reason = "every write is answered OKAY, unmapped and read-only addresses too (interface, register map)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte addresses of 32-bit registers, bits 1:0 ignored (interface, ports)"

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
# Feed points are the bump pads on the same 40 um checkerboard as 1.x, laid out again over the
# portrait die (2 x 4 pads, 16 um square), at the M9 straps of their net that cross each pad (three
# points a strap). The floorplan puts each pad midway between a VSS and a VDD strap.
[power]
mode = "func"
sources.VDD = [
  ["M9", 33.255, 18.097],
  ["M9", 33.255, 23.43],
  ["M9", 33.255, 28.763],
  ["M9", 43.255, 18.097],
  ["M9", 43.255, 23.43],
  ["M9", 43.255, 28.763],
  ["M9", 33.255, 98.097],
  ["M9", 33.255, 103.43],
  ["M9", 33.255, 108.763],
  ["M9", 43.255, 98.097],
  ["M9", 43.255, 103.43],
  ["M9", 43.255, 108.763],
  ["M9", 73.255, 58.097],
  ["M9", 73.255, 63.43],
  ["M9", 73.255, 68.763],
  ["M9", 83.255, 58.097],
  ["M9", 83.255, 63.43],
  ["M9", 83.255, 68.763],
  ["M9", 73.255, 138.097],
  ["M9", 73.255, 143.43],
  ["M9", 73.255, 148.763],
  ["M9", 83.255, 138.097],
  ["M9", 83.255, 143.43],
  ["M9", 83.255, 148.763],
]
sources.VSS = [
  ["M9", 28.255, 58.097],
  ["M9", 28.255, 63.43],
  ["M9", 28.255, 68.763],
  ["M9", 38.255, 58.097],
  ["M9", 38.255, 63.43],
  ["M9", 38.255, 68.763],
  ["M9", 28.255, 138.097],
  ["M9", 28.255, 143.43],
  ["M9", 28.255, 148.763],
  ["M9", 38.255, 138.097],
  ["M9", 38.255, 143.43],
  ["M9", 38.255, 148.763],
  ["M9", 68.255, 18.097],
  ["M9", 68.255, 23.43],
  ["M9", 68.255, 28.763],
  ["M9", 78.255, 18.097],
  ["M9", 78.255, 23.43],
  ["M9", 78.255, 28.763],
  ["M9", 68.255, 98.097],
  ["M9", 68.255, 103.43],
  ["M9", 68.255, 108.763],
  ["M9", 78.255, 98.097],
  ["M9", 78.255, 103.43],
  ["M9", 78.255, 108.763],
]

# COVERAGE
# Each exclusion is code that no input can reach.
[[coverage.exclude]]
module = "rim_axil"
text = ["default: begin"]
reason = "write_state and read_state use three of their four codes: reset loads a named code and every transition names one, so the fourth code never occurs"

[[coverage.exclude]]
module = "rim_ctrl"
text = ["default: begin"]
reason = "memory_state uses three of its four codes: reset loads a named code and every transition names one, so the fourth code never occurs"

[[coverage.exclude]]
module = "rim_seq"
text = ["default: begin"]
reason = "run_state uses five of its eight codes and no transition leaves them; the PRB receive case is entered only while prb_receiving holds, which is false in PRB_DONE, the one state left to its default arm"

[[coverage.exclude]]
module = "rim_peak"
text = ["quotient_overflow | fit_sum[15]"]
reason = "for every PRB, S1 is a saturating sum of s p' with s at most 7 and S0 the saturating sum of the same p', so S1 <= 7 S0 and T1 <= 7 T0; the quotient floor(T1 2^12 / T0) is then at most 28,672 and F at most 30,720, below 2^15, so the fit never saturates"

# FOOTPRINT
# The SoC's buses keep their bit order: the ports and the order of the pins along each edge are
# those of the signed-off 1.125 GHz layout, which make signoff builds first. Pin shapes and the
# outline differ by design.
[frozen]
start = "build/flow/results/asap7/rim/base/6_final.def"
keep = ["ports", "pin_order"]
reason = "the portrait derivative is laid out anew in a 2:3 outline; only its ports and the order of its pins along each edge are held to the 1.125 GHz layout"
