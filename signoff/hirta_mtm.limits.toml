# Hirta-MTM matcher block: limits from the specification
kind = "block"
kit = "asap7"

# planned size, after scan: the first synthesis gave 97,346 cells with eight
# match engines, the fewest that meet the latency, against the estimate of 50,000
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8696

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets, in percent of the port's clock period
[[timing.port]]
name = ["track_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["stub_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# No macro power is added. The SRAM models carry their own clock-pin energy
# (1.345 pJ an edge), 3.0 mW a table and 5.9 mW a bank at a full clock rate,
# which is above the 2 mW per macro that the IR limit assumes.

# sustained workload: event interval and latency
[[goal]]
figure = "bench_event_interval_cycles"
max = 20.0

[[goal]]
figure = "bench_latency_cycles"
max = 36.0

# outline fixed at RTL freeze: 272.592 x 183.600 um at 47% utilization
[[goal]]
figure = "die_area_um2"
max = 50048.0
