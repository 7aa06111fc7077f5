# Echo and NEXT canceller, one port: the whole block
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Core clock 1.067 GHz, ring clock 100 MHz, both clocks at 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 4.0

[[timing.port]]
name = "rx_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency, from the sustained workload run of the testbench
[[goal]]
figure = "bench_pair_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_symbol_to_dac_cycles"
max = 6

# Outline frozen at the placed trial: a 2.5:1 rectangle around the partitions, PLL keep-out included
[[goal]]
figure = "die_area_um2"
max = 112022

# Release 1.1: the top's own logic power, partitions and memories left out, at nine tenths of release 1.0's 5.78 mW on the same workload
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 5.20
