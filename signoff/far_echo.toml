# Far echo partition
include = "signoff/far_echo.limits.toml"
design = "designs/far_echo.json"

[files]
synth = "build/far_echo/synth.v"
def = "build/far_echo/final.def"
gds = "build/far_echo/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/far_echo.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/far_echo.shift.sdc"]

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

# Clock gates on test_mode again
[[fault]]
name = "capture_gate_on_test_mode"
patch = "tests/faults/capture_test_mode.patch"
command = "make capture-check"
says = "capture-check: FAIL capture, no symbol"
