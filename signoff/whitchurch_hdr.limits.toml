# Whitchurch-HDR sign-off limits

kind = "block"
kit = "asap7"

# Ceiling for synthesis settings, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

# Signal routing M1 to M7, supply straps on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counted at 3 mW, one access a cycle
[power]
macro_mw.fakeram_256x128 = 3.0

# Functional clocks
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pixel streams on clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register slave on lite_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 1.00]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload, 1,024-pixel lines with 32 cycles of blanking
[[goal]]
figure = "bench_lanes"
min = 1
max = 2

[[goal]]
figure = "line_overrun_cycles"
value = "bench_line_cycles - (1024 / bench_lanes + 32)"
max = 0

[[goal]]
figure = "latency_margin_cycles"
value = "4 * (1024 / bench_lanes + 32) + 72 - bench_latency_cycles"
min = 0

# Outline at RTL freeze: the 2:1 rectangle that 54% starting utilisation gives (338.58 x 169.29 um)
[[goal]]
figure = "die_area_um2"
max = 57320
