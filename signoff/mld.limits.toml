# Demapper macro limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 1.8

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904225
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.80845
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["tone_*", "llr_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["n_*", "s_*"]
modes = ["func"]
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.630]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Three 100 MHz carriers at 30 kHz need 275.18 Mtones/s, or 4.018 cycles a tone
[[goal]]
figure = "bench_cycles_per_ktone"
max = 4018

# Outline fixed at RTL freeze: 252.774 x 189.540 um, 4:3 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 47911

# Power recovery after release 1.2: the logic's power at TT on the workload, without the SRAMs' own figure,
# which rests on the kit's typical views and the per-macro figures above (66.9 mW in release 1.2)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 57.0
