# Luque-ARS sign-off limits, from the requirements
kind  = "block"
kit   = "asap7"
cells = 100000          # planned about 50,000; the ceiling allows for synthesis settings

[limits]
ir_drop_pct = 3.0       # static drop per rail

[power]
macro_mw.fakeram_256x128 = 3.0

[routing]
top_layer        = "M7" # signals on M1 to M7
top_supply_layer = "M9" # M8 and M9 carry power

# Clocks: scan shift at 100 MHz, clk_core 850 MHz, clk_cfg divided by two
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# Port budgets in the functional mode
[[timing.port]]
name      = ["hp0_*", "hp1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ev_*", "cin_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["fn_*"]
modes     = ["func"]
input_ns  = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.175]
output_ns = [0.0, 1.175]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Tester budgets in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_sweep_cycles"
max    = 512

[[goal]]
figure = "bench_event_rate"
min    = 1.0

[[goal]]
figure = "bench_abort_cycles"
max    = 6

# Outline of RTL freeze: 1.5:1 at 52% starting utilization of the free area
[[goal]]
figure = "die_area_um2"
max    = 58040
