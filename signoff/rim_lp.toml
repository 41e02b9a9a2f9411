include = "signoff/rim_lp.limits.toml"
design = "lp/design.json"
related_clocks = [["clk", "axil_clk"]]
# Every tool gets six times its time, as in the other configurations: with less, the proof against
# the RTL fell back to a reading that cannot pair the registers of two-dimensional arrays
# (runs/eco.rst).
patience = 6

[vars]
build = "build/lp"

# The low-power revision: release 1.5's RTL with gated memory clocks, synthesized by the same script
# with the 1.125 GHz constraints, and laid out as the spare base in the 1.125 GHz footprint with
# groups of spare cells, in its own work tree (tools/lp_layout.mk).
[files]
synth = "$build/synth/rim.v"
def = "$build/results/asap7/rim/lp/6_final.def"
gds = "$build/results/asap7/rim/lp/6_final.gds"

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
# The spare cells need no entry: their outputs are left unconnected and their inputs tied to their
# group's tie cells, which the structure check does not count.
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
# The revision keeps the 1.125 GHz footprint, its M9 straps and so its bump map. Feed points are
# the bump pads on a 40 um checkerboard, 16 um square, at the M9 straps of their net that cross each
# pad (three points a strap).
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.957, 30.422],
  ["M9", 20.957, 35.755],
  ["M9", 20.957, 41.088],
  ["M9", 30.957, 30.422],
  ["M9", 30.957, 35.755],
  ["M9", 30.957, 41.088],
  ["M9", 60.957, 70.422],
  ["M9", 60.957, 75.755],
  ["M9", 60.957, 81.088],
  ["M9", 70.957, 70.422],
  ["M9", 70.957, 75.755],
  ["M9", 70.957, 81.088],
  ["M9", 100.957, 30.422],
  ["M9", 100.957, 35.755],
  ["M9", 100.957, 41.088],
  ["M9", 110.957, 30.422],
  ["M9", 110.957, 35.755],
  ["M9", 110.957, 41.088],
  ["M9", 140.957, 70.422],
  ["M9", 140.957, 75.755],
  ["M9", 140.957, 81.088],
  ["M9", 150.957, 70.422],
  ["M9", 150.957, 75.755],
  ["M9", 150.957, 81.088],
]
sources.VSS = [
  ["M9", 15.957, 70.422],
  ["M9", 15.957, 75.755],
  ["M9", 15.957, 81.088],
  ["M9", 25.957, 70.422],
  ["M9", 25.957, 75.755],
  ["M9", 25.957, 81.088],
  ["M9", 55.957, 30.422],
  ["M9", 55.957, 35.755],
  ["M9", 55.957, 41.088],
  ["M9", 65.957, 30.422],
  ["M9", 65.957, 35.755],
  ["M9", 65.957, 41.088],
  ["M9", 95.957, 70.422],
  ["M9", 95.957, 75.755],
  ["M9", 95.957, 81.088],
  ["M9", 105.957, 70.422],
  ["M9", 105.957, 75.755],
  ["M9", 105.957, 81.088],
  ["M9", 135.957, 30.422],
  ["M9", 135.957, 35.755],
  ["M9", 135.957, 41.088],
  ["M9", 145.957, 30.422],
  ["M9", 145.957, 35.755],
  ["M9", 145.957, 41.088],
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
# The SoC places the revision where release 1.5 stands, with the same LEF: the ports, their pins,
# their order along each edge and the outline are those of the signed-off 1.125 GHz layout, which
# make signoff builds first.
[frozen]
start = "build/flow/results/asap7/rim/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision is laid out anew inside the 1.125 GHz footprint; only its ports, pins, pin order and outline are held to that layout"

# HALF SATURATION AND RESET RUNS
# The revision's bench patch adds two runs in which only the odd or only the even ramp words
# saturate, beside the twelve released runs of the design description, for coverage and mutants.
# The mutant draw had left write_odd stuck at 0 as a survivor (verification plan, Release 1.7).
# The reset repair's bench patch adds the two reset runs, which stand here because the design's own
# bench takes at most twelve runs (verification plan, Release 1.8).
[[extra_bench]]
top = "rim_tb"
files = ["build/lp/extra/src/tb/rim_tb.sv"]
plusargs = ["+test=odd_saturation", "+test=even_saturation", "+test=reset_cut +seed=1", "+test=reset_offer +seed=1"]
