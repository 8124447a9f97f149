# Rajah-FHA sign-off limits

kind = "block"
kit = "asap7"

# ceiling for the size check, twice the 52,000 placed cells planned
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed macro power at full load
[power]
macro_mw = { fakeram7_2048x39 = 2.5, fakeram_256x64 = 1.0, fakeregfile_128x64 = 1.0 }

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets by interface
[[timing.port]]
name = "ingest_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "record_*"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["pass_in_*", "pass_out_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port while shifting at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained lane rate of the workload run
[[goal]]
figure = "bench_cycles_per_prb"
max = 4.0

# outline fixed at RTL freeze: 52% utilization of the frozen RTL,
# die 196.344 x 273.240 um
[[goal]]
figure = "die_area_um2"
max = 53650
