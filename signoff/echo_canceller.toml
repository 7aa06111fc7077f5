# Echo and NEXT canceller top
include = "signoff/echo_canceller.limits.toml"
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

# IR drop. The chip's grid above the block feeds it at points 25 um apart along each M7
# strap, and the M7 straps of each rail stand 25 um apart. Every partition instance draws
# the power of its own sign-off run, macros and logic (the default for a hardened block).
[power]
mode = "func"
sources.VDD = [
  ["M7", 19.580, 12.500], ["M7", 19.580, 37.500], ["M7", 19.580, 62.500],
  ["M7", 19.580, 87.500], ["M7", 19.580, 112.500], ["M7", 19.580, 137.500],
  ["M7", 19.580, 162.500], ["M7", 19.580, 187.500], ["M7", 44.580, 12.500],
  ["M7", 44.580, 37.500], ["M7", 44.580, 62.500], ["M7", 44.580, 87.500],
  ["M7", 44.580, 112.500], ["M7", 44.580, 137.500], ["M7", 44.580, 162.500],
  ["M7", 44.580, 187.500], ["M7", 69.580, 12.500], ["M7", 69.580, 37.500],
  ["M7", 69.580, 62.500], ["M7", 69.580, 87.500], ["M7", 69.580, 112.500],
  ["M7", 69.580, 137.500], ["M7", 69.580, 162.500], ["M7", 69.580, 187.500],
  ["M7", 94.580, 12.500], ["M7", 94.580, 37.500], ["M7", 94.580, 62.500],
  ["M7", 94.580, 87.500], ["M7", 94.580, 112.500], ["M7", 94.580, 137.500],
  ["M7", 94.580, 162.500], ["M7", 94.580, 187.500], ["M7", 119.580, 12.500],
  ["M7", 119.580, 37.500], ["M7", 119.580, 62.500], ["M7", 119.580, 87.500],
  ["M7", 119.580, 112.500], ["M7", 119.580, 137.500], ["M7", 119.580, 162.500],
  ["M7", 119.580, 187.500], ["M7", 144.580, 12.500], ["M7", 144.580, 37.500],
  ["M7", 144.580, 62.500], ["M7", 144.580, 87.500], ["M7", 144.580, 112.500],
  ["M7", 144.580, 137.500], ["M7", 144.580, 162.500], ["M7", 144.580, 187.500],
  ["M7", 169.580, 12.500], ["M7", 169.580, 37.500], ["M7", 169.580, 62.500],
  ["M7", 169.580, 87.500], ["M7", 169.580, 112.500], ["M7", 169.580, 137.500],
  ["M7", 169.580, 162.500], ["M7", 169.580, 187.500], ["M7", 194.580, 12.500],
  ["M7", 194.580, 37.500], ["M7", 194.580, 62.500], ["M7", 194.580, 87.500],
  ["M7", 194.580, 112.500], ["M7", 194.580, 137.500], ["M7", 194.580, 162.500],
  ["M7", 194.580, 187.500], ["M7", 219.580, 12.500], ["M7", 219.580, 37.500],
  ["M7", 219.580, 62.500], ["M7", 219.580, 87.500], ["M7", 219.580, 112.500],
  ["M7", 219.580, 137.500], ["M7", 219.580, 162.500], ["M7", 219.580, 187.500],
  ["M7", 244.580, 12.500], ["M7", 244.580, 37.500], ["M7", 244.580, 62.500],
  ["M7", 244.580, 87.500], ["M7", 244.580, 112.500], ["M7", 244.580, 137.500],
  ["M7", 244.580, 162.500], ["M7", 244.580, 187.500], ["M7", 269.580, 12.500],
  ["M7", 269.580, 37.500], ["M7", 269.580, 62.500], ["M7", 269.580, 87.500],
  ["M7", 269.580, 112.500], ["M7", 269.580, 137.500], ["M7", 269.580, 162.500],
  ["M7", 269.580, 187.500], ["M7", 294.580, 12.500], ["M7", 294.580, 37.500],
  ["M7", 294.580, 62.500], ["M7", 294.580, 87.500], ["M7", 294.580, 112.500],
  ["M7", 294.580, 137.500], ["M7", 294.580, 162.500], ["M7", 294.580, 187.500],
  ["M7", 319.580, 12.500], ["M7", 319.580, 37.500], ["M7", 319.580, 62.500],
  ["M7", 319.580, 87.500], ["M7", 319.580, 112.500], ["M7", 319.580, 137.500],
  ["M7", 319.580, 162.500], ["M7", 319.580, 187.500], ["M7", 344.580, 12.500],
  ["M7", 344.580, 37.500], ["M7", 344.580, 62.500], ["M7", 344.580, 87.500],
  ["M7", 344.580, 112.500], ["M7", 344.580, 137.500], ["M7", 344.580, 162.500],
  ["M7", 344.580, 187.500], ["M7", 369.580, 12.500], ["M7", 369.580, 37.500],
  ["M7", 369.580, 62.500], ["M7", 369.580, 87.500], ["M7", 369.580, 112.500],
  ["M7", 369.580, 137.500], ["M7", 369.580, 162.500], ["M7", 369.580, 187.500],
  ["M7", 394.580, 12.500], ["M7", 394.580, 37.500], ["M7", 394.580, 62.500],
  ["M7", 394.580, 87.500], ["M7", 394.580, 112.500], ["M7", 394.580, 137.500],
  ["M7", 394.580, 162.500], ["M7", 394.580, 187.500], ["M7", 419.580, 137.500],
  ["M7", 419.580, 162.500], ["M7", 419.580, 187.500], ["M7", 444.580, 137.500],
  ["M7", 444.580, 162.500], ["M7", 444.580, 187.500], ["M7", 469.580, 137.500],
  ["M7", 469.580, 162.500], ["M7", 469.580, 187.500], ["M7", 494.580, 137.500],
  ["M7", 494.580, 162.500], ["M7", 494.580, 187.500], ["M7", 519.580, 137.500],
  ["M7", 519.580, 162.500], ["M7", 519.580, 187.500],
]
sources.VSS = [
  ["M7", 7.080, 12.500], ["M7", 7.080, 37.500], ["M7", 7.080, 62.500],
  ["M7", 7.080, 87.500], ["M7", 7.080, 112.500], ["M7", 7.080, 137.500],
  ["M7", 7.080, 162.500], ["M7", 7.080, 187.500], ["M7", 32.080, 12.500],
  ["M7", 32.080, 37.500], ["M7", 32.080, 62.500], ["M7", 32.080, 87.500],
  ["M7", 32.080, 112.500], ["M7", 32.080, 137.500], ["M7", 32.080, 162.500],
  ["M7", 32.080, 187.500], ["M7", 57.080, 12.500], ["M7", 57.080, 37.500],
  ["M7", 57.080, 62.500], ["M7", 57.080, 87.500], ["M7", 57.080, 112.500],
  ["M7", 57.080, 137.500], ["M7", 57.080, 162.500], ["M7", 57.080, 187.500],
  ["M7", 82.080, 12.500], ["M7", 82.080, 37.500], ["M7", 82.080, 62.500],
  ["M7", 82.080, 87.500], ["M7", 82.080, 112.500], ["M7", 82.080, 137.500],
  ["M7", 82.080, 162.500], ["M7", 82.080, 187.500], ["M7", 107.080, 12.500],
  ["M7", 107.080, 37.500], ["M7", 107.080, 62.500], ["M7", 107.080, 87.500],
  ["M7", 107.080, 112.500], ["M7", 107.080, 137.500], ["M7", 107.080, 162.500],
  ["M7", 107.080, 187.500], ["M7", 132.080, 12.500], ["M7", 132.080, 37.500],
  ["M7", 132.080, 62.500], ["M7", 132.080, 87.500], ["M7", 132.080, 112.500],
  ["M7", 132.080, 137.500], ["M7", 132.080, 162.500], ["M7", 132.080, 187.500],
  ["M7", 157.080, 12.500], ["M7", 157.080, 37.500], ["M7", 157.080, 62.500],
  ["M7", 157.080, 87.500], ["M7", 157.080, 112.500], ["M7", 157.080, 137.500],
  ["M7", 157.080, 162.500], ["M7", 157.080, 187.500], ["M7", 182.080, 12.500],
  ["M7", 182.080, 37.500], ["M7", 182.080, 62.500], ["M7", 182.080, 87.500],
  ["M7", 182.080, 112.500], ["M7", 182.080, 137.500], ["M7", 182.080, 162.500],
  ["M7", 182.080, 187.500], ["M7", 207.080, 12.500], ["M7", 207.080, 37.500],
  ["M7", 207.080, 62.500], ["M7", 207.080, 87.500], ["M7", 207.080, 112.500],
  ["M7", 207.080, 137.500], ["M7", 207.080, 162.500], ["M7", 207.080, 187.500],
  ["M7", 232.080, 12.500], ["M7", 232.080, 37.500], ["M7", 232.080, 62.500],
  ["M7", 232.080, 87.500], ["M7", 232.080, 112.500], ["M7", 232.080, 137.500],
  ["M7", 232.080, 162.500], ["M7", 232.080, 187.500], ["M7", 257.080, 12.500],
  ["M7", 257.080, 37.500], ["M7", 257.080, 62.500], ["M7", 257.080, 87.500],
  ["M7", 257.080, 112.500], ["M7", 257.080, 137.500], ["M7", 257.080, 162.500],
  ["M7", 257.080, 187.500], ["M7", 282.080, 12.500], ["M7", 282.080, 37.500],
  ["M7", 282.080, 62.500], ["M7", 282.080, 87.500], ["M7", 282.080, 112.500],
  ["M7", 282.080, 137.500], ["M7", 282.080, 162.500], ["M7", 282.080, 187.500],
  ["M7", 307.080, 12.500], ["M7", 307.080, 37.500], ["M7", 307.080, 62.500],
  ["M7", 307.080, 87.500], ["M7", 307.080, 112.500], ["M7", 307.080, 137.500],
  ["M7", 307.080, 162.500], ["M7", 307.080, 187.500], ["M7", 332.080, 12.500],
  ["M7", 332.080, 37.500], ["M7", 332.080, 62.500], ["M7", 332.080, 87.500],
  ["M7", 332.080, 112.500], ["M7", 332.080, 137.500], ["M7", 332.080, 162.500],
  ["M7", 332.080, 187.500], ["M7", 357.080, 12.500], ["M7", 357.080, 37.500],
  ["M7", 357.080, 62.500], ["M7", 357.080, 87.500], ["M7", 357.080, 112.500],
  ["M7", 357.080, 137.500], ["M7", 357.080, 162.500], ["M7", 357.080, 187.500],
  ["M7", 382.080, 12.500], ["M7", 382.080, 37.500], ["M7", 382.080, 62.500],
  ["M7", 382.080, 87.500], ["M7", 382.080, 112.500], ["M7", 382.080, 137.500],
  ["M7", 382.080, 162.500], ["M7", 382.080, 187.500], ["M7", 407.080, 12.500],
  ["M7", 407.080, 37.500], ["M7", 407.080, 62.500], ["M7", 407.080, 87.500],
  ["M7", 407.080, 112.500], ["M7", 407.080, 137.500], ["M7", 407.080, 162.500],
  ["M7", 407.080, 187.500], ["M7", 432.080, 137.500], ["M7", 432.080, 162.500],
  ["M7", 432.080, 187.500], ["M7", 457.080, 137.500], ["M7", 457.080, 162.500],
  ["M7", 457.080, 187.500], ["M7", 482.080, 137.500], ["M7", 482.080, 162.500],
  ["M7", 482.080, 187.500], ["M7", 507.080, 137.500], ["M7", 507.080, 162.500],
  ["M7", 507.080, 187.500],
]
