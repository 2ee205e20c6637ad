kind = "block"
kit = "asap7"
# planned size at TAPS = 4, corrected from the first synthesis
cells = 115000

[limits]
ir_drop_pct = 3

# clocks
[[timing.clock]]
name = ["adc_w"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["adc_n"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["core"]
modes = ["wide"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core"]
modes = ["narrow"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["bb_clk"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# adc data, timed against the adc clock at the pin
[[timing.port]]
name = ["adc_i", "adc_q", "adc_valid"]
modes = ["wide"]
input_ns = [0.03, 0.333333]
against = "pin"

[[timing.port]]
name = ["adc_i", "adc_q", "adc_valid"]
modes = ["narrow"]
input_ns = [0.03, 0.666667]
against = "pin"

# gain backoff
[[timing.port]]
name = ["backoff_code", "backoff_strobe"]
modes = ["wide", "narrow"]
output_pct = [0, 50]

# baseband link
[[timing.port]]
name = ["smp_*", "cfg_*"]
modes = ["wide", "narrow"]
input_pct = [0, 50]
output_pct = [0, 55]

# scan ports in every mode, and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"

# sram budget for ir analysis, at 1.2 GHz
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram_256x128 = 5.0 }

[[goal]]
figure = "bench_wide_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_narrow_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_backoff_latency_cycles"
max = 7

# outline at rtl freeze: 1.5:1 at 54% of the frozen rtl's synthesized area, die 259.2 x 173.3 um
[[goal]]
figure = "die_area_um2"
max = 45000
