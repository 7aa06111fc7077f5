# Pair slice, late change
include = "signoff/pair_slice.limits.toml"
name = "pair_slice-eco"
design = "designs/pair_slice_eco.json"

# The reference netlist is the base synthesized netlist with the change's script applied
# (make eco-golden), proven equal to the patched RTL by make eco-equivalence. Against the
# patched RTL synthesized afresh, whose adders came out in another structure, 43 registers of
# the unchanged coarse replica stayed undecided in the equivalence check.
[files]
synth = "build/eco/golden/golden.v"
def = "build/pair_slice_eco/final.def"
gds = "build/pair_slice_eco/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The bench runs the slice where it stands in the top, beside the far-echo memories
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# The slice alone, at its own ports: the top's bench sees a slice's command done strobe only
# through the top's command sequencer, which is in reset whenever the slice is
[[extra_bench]]
top = "slice_tb"
files = ["tests/slice_tb.sv"]
plusargs = ["+test=commands", "+test=command_reset"]

[[mode]]
name = "func"
sdc = ["constraints/pair_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pair_slice.shift.sdc"]

# Port budgets from the top's pipeline
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Test pin kept at the boundary
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept as a port for the top's test pins; the clock gates take scan_en as their test enable, so nothing inside reads it"

# Base layout frozen but for the flops of the change
[frozen]
start = "build/pair_slice/routed.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["u_coefficient_update.*_clip*", "u_output_stage.rx_clip*"]
reason = "the six flags of the late change are new sinks on existing clock leaves"

# The change may add or move at most 200 cells of the slice master
[[goal]]
figure = "cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
