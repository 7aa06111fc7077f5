# Echo and NEXT canceller top
include = ["signoff/echo_canceller.limits.toml", "signoff/echo_canceller.sources.toml"]
design = "design.json"

[files]
synth = "build/echo_canceller/synth.v"
def = "build/echo_canceller/final.def"
gds = "build/echo_canceller/final.gds"

# Hardened partitions, with the views that their own flow writes
[[macro]]
name = "pair_slice"
lef = "build/pair_slice/views/pair_slice.lef"
gds = "build/pair_slice/final.gds"
lib = { slow = "build/pair_slice/views/pair_slice_slow.lib", typical = "build/pair_slice/views/pair_slice_typical.lib", fast = "build/pair_slice/views/pair_slice_fast.lib" }

[[macro]]
name = "far_echo"
lef = "build/far_echo/views/far_echo.lef"
gds = "build/far_echo/final.gds"
lib = { slow = "build/far_echo/views/far_echo_slow.lib", typical = "build/far_echo/views/far_echo_typical.lib", fast = "build/far_echo/views/far_echo_fast.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/echo_canceller.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/echo_canceller.shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_transfer.request", "u_settings_transfer.acknowledge", "u_status_transfer.request", "u_status_transfer.acknowledge"]
modes = ["func"]
reason = "toggles of the settings and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_settings_transfer.held", "u_status_transfer.held"]
modes = ["func"]
reason = "sets held in the sending domain and taken on a synchronized request toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan data pins of the partitions' chains, which scan_en at 0 deselects in functional mode; their setup is timed in shift mode"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "u_settings_transfer.*", "u_status_transfer.*"]
modes = ["shift"]
reason = "in scan shift the flops take their scan inputs and no crossing carries data"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# IR drop. The feed points, on every M7 strap where the chip's feed straps cross it, are in
# the generated file included above. Each partition instance draws its own sign-off run's
# power with every memory at the power that the requirements assume for the static drop
# (1.5 mW for each 64x64 and 0.8 mW for each 256x32 macro): 88.04 mW less the 53.02 mW that
# the slice's nine memories draw by their Liberty view gives 35.0 mW, and 90.95 mW less 59.09 mW
# gives 31.9 mW for the far-echo partition (each memory's assumed power is in both figures).
[power]
mode = "func"
macro_mw.pair_slice = 35.0
macro_mw.far_echo = 31.9
