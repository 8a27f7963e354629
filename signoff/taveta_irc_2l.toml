# Release 4.0: the two-lane derivative placed and routed again from rtl/, with the outline and pins of release 3.0
include = ["signoff/taveta_irc_2l.limits.toml", "signoff/power_window_$power_window.toml"]
design = "designs/taveta_irc_2l.json"

[files]
synth = "build_2l/synth/taveta_irc.v"
def = "build_2l/layout/final.def"
gds = "build_2l/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan, stitched into sixteen chains after the first global placement and stitched again by clock leaf after the clock tree"

# port limits that the specification leaves to the block: scan data, the shift mode, drivers and loads
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n sets the two flops of reset_sync at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift rst_n still reaches only the two flops of reset_sync, which the chains leave out"

# the power window comes from signoff/power_window_data.toml, or with -D power_window=busy from
# power_window_busy.toml
[vars]
power_window = "data"

[power]
workload = "test=workload,seed=1,rtl=rtl_2l"

[[fault]]
patch = "tests/faults/slow_refresh.patch"
fails = "bench:run/test=refresh,seed=2,rtl=rtl_2l"

# the specification's power budget of the derivative, derived from release 2.0's power table
[[goal]]
figure = "power_mw"
max = 44.6

# margins of release 2.0, kept by the derivative: 20 ps of setup at SS in the functional mode, 5 ps of hold in
# every mode and corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The derivative's text views are committed in views_2l/ (make commit-views LEVEL=taveta_irc_2l after
# a release run); each run of make signoff builds them again by make handoff, and they must come out
# equal.
[[rebuilt]]
committed = "views_2l/taveta_irc.lef"
built = "build_2l/handoff/taveta_irc.lef"

[[rebuilt]]
committed = "views_2l/taveta_irc_ss.lib"
built = "build_2l/handoff/taveta_irc_ss.lib"

[[rebuilt]]
committed = "views_2l/taveta_irc_ff.lib"
built = "build_2l/handoff/taveta_irc_ff.lib"

[[rebuilt]]
committed = "views_2l/taveta_irc_func.sdc"
built = "build_2l/handoff/taveta_irc_func.sdc"

[[rebuilt]]
committed = "views_2l/taveta_irc_shift.sdc"
built = "build_2l/handoff/taveta_irc_shift.sdc"

[[rebuilt]]
committed = "views_2l/taveta_irc_pins.rst"
built = "build_2l/handoff/taveta_irc_pins.rst"

[[rebuilt]]
committed = "views_2l/taveta_irc_scan_chains.txt"
built = "build_2l/handoff/taveta_irc_scan_chains.txt"
