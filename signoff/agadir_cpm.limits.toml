# Agadir-CPM sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 51,000 placed cells, as a ceiling
cells = 102000

# compute and control clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.017253
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 4.069011
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# channel stream from the abutting front end
[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# measurement stream to the positioning DSP across the modem
[[timing.port]]
name = "meas_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

# register port on the control clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

# per-base-station cycle bound of the sustained run: 4 x (16384/lanes + 1600)
[[goal]]
figure = "bs_cycles_over_bound"
value = "bench_bs_cycles - 4 * (16384 / bench_lanes + 1600)"
max = 0

# outline fixed at RTL freeze: a 237.600 x 148.500 um die (1.6:1) from 56% starting utilization
[[goal]]
figure = "die_area_um2"
min = 35283
max = 35284

