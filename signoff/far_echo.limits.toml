# Far echo partition
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_256x32 = 0.8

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

# Outline frozen at the placed trial, at 53% utilization of the core less its macros
[[goal]]
figure = "die_area_um2"
max = 13642

# Release 1.1: logic power, memories left out, at nine tenths of release 1.0's 16.66 mW on the same workload
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 15.00
