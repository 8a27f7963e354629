# Release 1.1: the FLOOR register, made as a functional ECO on the routed database of release 1.0
# (commit d1bee23), whose own files rebuild that start in build/release_1.0.
include = "signoff/taveta_irc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/taveta_irc.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The removed cells are the 52 gates that fed the floor_value registers' D pins in 1.0 (the list of
# build/eco/layout/1_apply_removed.txt); the patch drives those pins anew.
[frozen]
start = "build/release_1.0/src/build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_packet_decode.cfg_floor*",
  "spare_*",
  "remap5990",
  "remap5991",
  "remap5992",
  "u_factorize._22074_",
  "u_factorize._22080_",
  "u_factorize._22081_",
  "u_factorize._22083_",
  "u_factorize._22085_",
  "u_factorize._22087_",
  "u_factorize._22089_",
  "u_factorize._22091_",
  "u_factorize._22092_",
  "u_factorize._22093_",
  "u_factorize._22095_",
  "u_factorize._22096_",
  "u_factorize._22097_",
  "u_factorize._22099_",
  "u_factorize._22101_",
  "u_factorize._22162_",
  "u_factorize._22163_",
  "u_factorize._22165_",
  "u_factorize._22167_",
  "u_factorize._22171_",
  "u_factorize._22173_",
  "u_factorize._22174_",
  "u_factorize._22175_",
  "u_factorize._22176_",
  "u_factorize._22177_",
  "u_factorize._22178_",
  "u_factorize._22179_",
  "u_factorize._22180_",
  "u_factorize._22181_",
  "u_factorize._22182_",
  "u_factorize._22183_",
  "u_factorize._22235_",
  "u_factorize._22236_",
  "u_factorize._22241_",
  "u_factorize._22250_",
  "u_factorize._22251_",
  "u_factorize._22252_",
  "u_factorize._22254_",
  "u_factorize._22258_",
  "u_factorize._22260_",
  "u_factorize._22261_",
  "u_factorize._22262_",
  "u_factorize._22263_",
  "u_factorize._22264_",
  "u_factorize._22265_",
  "u_factorize._22266_",
  "u_factorize._22268_",
  "u_factorize._22270_",
  "u_factorize._22272_"
]
reason = "the three cfg_floor registers of the FLOOR register are new clock sinks on the nearest leaves of the free-running clock; the spare clusters are new cells with their clock tied low; the listed gates computed the 1.0 pivot floor, which the patch computes anew, and are removed"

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

# the ECO's own targets: no start cell moves, and no more than the 52 gates of the old floor go
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 52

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
