# release 1.2, spare cells added to the routed 1.1 database with no change of function; the
# design is the 1.1 copy with the spare plan patched into its specification
include = ["signoff/dpc_cluster.limits.toml", "signoff/bump_sources.toml"]
design = "build/release12/design.json"
patience = 3

[files]
synth = "build/release11/src/build/synth/dpc_cluster.v"
def = "build/release12/final/dpc_cluster.def"
gds = "build/release12/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release12/src/tb/models/fakeram.sv", "build/release12/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release12/src/tb/models/fakeram.sv", "build/release12/src/tb/models/fakeram7_256x32.sv"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# register port, as in 1.0; the added logic reads the held address, data and write flag
# under the same synchronized request toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_toggle", "u_reg_cdc.ack_toggle", "u_reg_reset.stage[1]"]
reason = "the request and acknowledge toggles of the register port, and the register reset carried into core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.hold_addr", "u_reg_cdc.hold_wdata", "u_reg_cdc.hold_we"]
reason = "held in reg_clk from the request toggle until the acknowledge returns, and read in core_clk only when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.read_hold"]
reason = "written in core_clk before the acknowledge toggle flips, and taken in reg_clk only when the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own domain through the two stages of dpc_reset_sync"

# scan chains are stitched after placement, the four new flops of each chain by the ECO
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the ECO adds its flops as scan flops, four to a chain"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 0 passes from core_clk to the reg_clk flops at its tail"

# the spares go into free sites of the routed 1.1 layout, and only their tie nets are new
[frozen]
start = "build/release11/final/dpc_cluster.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells to the routed 1.1 layout as a base-layer change with no change of function: the spares go into free sites with their inputs tied and their outputs open, and only their tie nets are routed. The logic and clock-tree comparisons count each spare flip-flop as an added register, although its clock pin is tied low and its output is open, so the spares are excepted by name; equivalence to the 1.1 RTL is proved separately"

[[goal]]
figure = "cells_moved"
max = 0

# the plan's 40 clusters of 16 cells are 640 spares; the goal is twice that
[[goal]]
figure = "cells_added"
max = 1280

[[goal]]
figure = "die_width_um"
min = 186.354
max = 186.354

[[goal]]
figure = "die_height_um"
min = 133.110
max = 133.110
