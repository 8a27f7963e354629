# Release 1.2: reset values of FLOOR and LOADING inside the specification's limits, made as a
# metal-only ECO on the spare cells of release 1.1 (commit a3c6a53), whose own files rebuild that
# start in build/release_1.1.
include = "signoff/taveta_irc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/taveta_irc.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# Five spare AO22 gates and three tie-high cells of the spare clusters are rewired; no cell is added,
# removed, moved or resized, and the supply layers stay as they are.
[frozen]
start = "build/release_1.1/src/build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: the new reset values are built from spare gates placed in release 1.1, and the straps on M8 and M9 with their vias V7 and V8 carry the supply, which no signal route reaches"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into sixteen chains after the first global placement"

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

[power]
workload = "test=workload,seed=1,cases=cases,rtl=rtl"
from_ns = "data_start_ns"
to_ns = "data_end_ns"

[[fault]]
patch = "tests/faults/slow_refresh.patch"
build = "make eco-src"
fails = "bench:run/test=refresh,seed=2,cases=cases,rtl=rtl"

# the ECO's own targets: a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The release's text views are committed in views/ (make commit-views after a release run); each run
# of make signoff builds them again by make handoff, and they must come out equal.
[[rebuilt]]
committed = "views/taveta_irc.lef"
built = "build/handoff/taveta_irc.lef"

[[rebuilt]]
committed = "views/taveta_irc_ss.lib"
built = "build/handoff/taveta_irc_ss.lib"

[[rebuilt]]
committed = "views/taveta_irc_ff.lib"
built = "build/handoff/taveta_irc_ff.lib"

[[rebuilt]]
committed = "views/taveta_irc_func.sdc"
built = "build/handoff/taveta_irc_func.sdc"

[[rebuilt]]
committed = "views/taveta_irc_shift.sdc"
built = "build/handoff/taveta_irc_shift.sdc"

[[rebuilt]]
committed = "views/taveta_irc_pins.rst"
built = "build/handoff/taveta_irc_pins.rst"

[[rebuilt]]
committed = "views/taveta_irc_scan_chains.txt"
built = "build/handoff/taveta_irc_scan_chains.txt"
