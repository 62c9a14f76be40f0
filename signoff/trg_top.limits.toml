kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.8              # the top's share of 2.4% at the functional load, which is 3% at 1.25 times

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["smp_clk*"]
modes = ["func", "shift"]
period_ns = 0.903
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["apb_pclk*"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["test_clk*"]
modes = ["func", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["func", "shift"]
period_ns = 5.0                # test_clk divided by four, in four phases
uncertainty_ns = [0.008, 0.150]

[[timing.port]]
name = ["lane*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]          # tester budget, 40% of the shift phase
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_lane_gbps"
min = 212.5

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 11

[[goal]]
figure = "trigger_latency_spread"
value = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_loop_latency_cycles"
max = 8
