# Sorell-FRE, the specification's limits for the C0 derivative: those of B0 in a compact outline

kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.8889

# clocks: core at 1.125 GHz, ring at 200 MHz, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west: descriptors
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# east: records to the telemetry DMA across the die
[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# south: epoch pulse from the global time unit
[[timing.port]]
name = "epoch_*"
modes = ["func"]
input_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# north: configuration ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop, an estimate
[power]
macro_mw.fakeregfile_128x64 = 2.5

# one descriptor per cycle, from the sustained workload run
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1.0

# compact outline: at most 27,000 um2 of die, about 15% under A0's 31,853 um2,
# still 3:2 west to east
[[goal]]
figure = "die_area_um2"
max = 27000.0

# power of the full-load window with the SRAM clocks gated by port, as for B0
[[goal]]
figure = "power_mw"
max = 190.0
