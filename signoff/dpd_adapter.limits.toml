# dpd_adapter: limits from the specification

kind = "block"
kit  = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each active 256x64 macro, as the IR-drop target assumes
[power]
macro_mw.fakeram_256x64 = 1.5

# clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.904224
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_sample"
modes          = ["func"]
period_ns      = 2.034505
uncertainty_ns = [0.008, 0.060]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# port budgets, functional mode; each interface's ready takes its figure
[[timing.port]]
name      = "cap_*"
modes     = ["func"]
input_ns  = [0.0, 0.815]
output_ns = [0.0, 0.815]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "coef_*"
modes     = ["func"]
input_ns  = [0.0, 0.405]
output_ns = [0.0, 0.405]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# port budgets, scan shift
[[timing.port]]
name      = ["scan_*", "cap_*", "cmd_*", "coef_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# adaptation time, N = 256, K = 4, 4 lanes: FIGURE adapt_cycles
[[goal]]
figure = "bench_adapt_cycles"
max    = 36000

# measured count equals the reference model's: FIGURE model_cycles
[[goal]]
figure = "adapt_cycles_over_model"
value  = "bench_adapt_cycles - bench_model_cycles"
min    = 0
max    = 0

# outline at RTL freeze: 3:2 core at 52% starting utilization of the
# frozen netlist (core 271.35 x 180.90 um, die 277.83 x 185.22 um)
[[goal]]
figure = "die_area_um2"
max    = 51460
