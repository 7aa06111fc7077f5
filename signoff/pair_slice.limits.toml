# Pair slice partition, placed four times
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline frozen at the placed trial, at 52% utilization of the core less its macros
[[goal]]
figure = "die_area_um2"
max = 15377

# Release 1.1: logic power, memories left out, at nine tenths of release 1.0's 21.52 mW on the same workload
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.36
