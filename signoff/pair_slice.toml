# Pair slice partition
include = "signoff/pair_slice.limits.toml"
design = "designs/pair_slice.json"

[files]
synth = "build/pair_slice/synth.v"
def = "build/pair_slice/final.def"
gds = "build/pair_slice/final.gds"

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

# Adder-tree gate opening a cycle late
[[fault]]
name = "sum_gate_late"
patch = "tests/faults/sum_gate_late.patch"
fails = "bench"

# Command done strobe left out of the reset
[[fault]]
name = "command_done_not_reset"
patch = "tests/faults/command_done_reset.patch"
command = "make slice-check"
says = "BENCH FAIL sts_coef_done"
