# Hohoe-RIM low-power revision with gated memory clocks: the specification's limits.
# The 1.125 GHz macro's limits unchanged, with a goal on power.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling on synthesized logic cells: twice the 50,000-cell estimate

[limits]
size_ratio = 1.0               # the ceiling above is the whole allowance
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M1-M7 for signals
top_supply_layer = "M9"        # M8-M9 for power

[power]
macro_mw.fakeram_256x64 = 2.0      # each single-port macro
macro_mw.fakeregfile_128x64 = 3.0  # the two-port history macro

# Core clock: 1.125 GHz at SS 0.63 V 100 C, with OCV.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock: 562.5 MHz, divided from the core clock and synchronous to it.
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.027]

# Scan shift at 200 MHz, both clock ports.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Sample-pair stream: 450 ps.
[[timing.port]]
name = "s_smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# PRB power stream: 350 ps.
[[timing.port]]
name = "s_prb_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# Report stream and its interrupt: 400 ps.
[[timing.port]]
name = "m_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.4]

# AXI4-Lite: 800 ps in and out, against its own clock.
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# Throughput: one beat per cycle at 8 lanes (8/lanes cycles per beat otherwise).
# bench_window_cycles: first beat accepted to last bin written, on a normal-prefix window of
# 35,072 beats with the source never stalling; 64 cycles of pipeline latency allowed.
[[goal]]
figure = "window_cycles_at_8_lanes"
value = "bench_window_cycles * bench_lanes / 8"
max = 35136

# Outline fixed at RTL freeze: a 3:2 die of 166.914 x 111.51 um, whose core holds the scan netlist's
# standard cells and the eight memories at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 18613

# Power at TT in mode func, over the whole workload run: at most 30 mW with the memories'
# clocks gated (52.74 mW for the 1.5 macro with free-running memory clocks).
[[goal]]
figure = "power_mw"
max = 30
