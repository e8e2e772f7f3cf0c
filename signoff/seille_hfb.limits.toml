# Seille-HFB sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for analysis (estimates)
[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.4

# Clocks: setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk_a"
modes = ["full_span", "alt_rate", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_b"
modes = ["full_span", "alt_rate", "scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "cfg_clk"
modes = ["full_span", "alt_rate", "scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["full_span", "alt_rate", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Band input, west edge
[[timing.port]]
name = "band*"
modes = ["full_span"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "band*"
modes = ["alt_rate"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Output stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["full_span"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_*"
modes = ["alt_rate"]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Register port, north edge
[[timing.port]]
name = "cfg_*"
modes = ["full_span", "alt_rate"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift: every port against scan_clk at the north-edge budget
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Drivers and loads of the other ports in the functional modes
[[timing.port]]
name = "*"
modes = ["full_span", "alt_rate"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_output_samples_per_kclk"
min = 2000

[[goal]]
figure = "bench_tap_refresh_cycles"
max = 4096

[[goal]]
figure = "bench_max_latency_clocks"
max = 8

[[goal]]
figure = "latency_mode_difference_clocks"
value = "bench_max_latency_clocks - bench_min_latency_clocks"
max = 0

# Outline at RTL freeze: the frozen design's routed cells (9,563 um2) and
# macros (8,567 um2) at 56% utilization, core 1.25 times as tall as wide,
# give a core of about 160.9 x 201.2 um inside a 2.16 um die margin
[[goal]]
figure = "die_area_um2"
max = 33960
