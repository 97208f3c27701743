# Firecrest-PB top level, 1.2 GHz grade: the specification's limits with
# the functional clock at 833 ps and the same port budgets in ps, since the
# neighbours' own paths do not scale with the clock.
kind = "block"
kit = "asap7"
cells = 34000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["sens_clk"]
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Write ingress
[[timing.port]]
name = ["wr0_*", "wr1_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Read requests
[[timing.port]]
name = ["rq0_*", "rq1_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Read data
[[timing.port]]
name = ["rd0_*", "rd1_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# Handle return
[[timing.port]]
name = ["hd0_*", "hd1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Neighbour drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power.macro_mw]
pvt_sensor = 1.0

[[goal]]
figure = "bench_write_beats_per_cycle"
min = 2.0

[[goal]]
figure = "bench_read_beats_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_read_latency_cycles"
max = 8

# Outline at RTL freeze: 134,190 um2 of SRAMs, sensor, cells and taps of
# both levels over a core at 53% utilization, about 2:1, with the core ring
[[goal]]
figure = "die_area_um2"
max = 256000
