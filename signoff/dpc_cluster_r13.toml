# release 1.3, a metal-only change on the spare cells of the routed 1.2 layout; the
# design is the 1.2 copy with the change patched into its RTL, documents and bench
include = ["signoff/dpc_cluster.limits.toml", "signoff/bump_sources.toml"]
design = "build/release13/design.json"
patience = 3

[files]
synth = "build/release13/src/build/synth/dpc_cluster.v"
def = "build/release13/final/dpc_cluster.def"
gds = "build/release13/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release13/src/tb/models/fakeram.sv", "build/release13/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release13/src/tb/models/fakeram.sv", "build/release13/src/tb/models/fakeram7_256x32.sv"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement; the 1.1 ECO adds its flops as scan flops, four to a chain"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 0 passes from core_clk to the reg_clk flops at its tail"

# every cell, fill included, stays where 1.2 put it; the change may touch M1 (the pads of
# the vias on the cells' pins), V1, M2, V2 and M3 only, so every other mask is listed as held
[frozen]
start = "build/release12/final/dpc_cluster.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is a metal-only change: two spare cells of the register block's cluster are wired in by the change list, the old nets' wires are cut back on M1 to M3 only, and the new nets and branches are routed on M2 and M3 with vias onto the M1 pins, so every base layer and M4 and above stay as in 1.2. The logic changes by design and is not kept; equivalence to the 1.3 RTL and the RTL check stand for it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the change list moves pins on 10 nets: 6 old nets gain a branch, 2 are new, and the
# tie-high net and the NOR2's old output lose pins; the goal is twice that
[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "die_width_um"
min = 186.354
max = 186.354

[[goal]]
figure = "die_height_um"
min = 133.110
max = 133.110

# the likely wrong fixes, each caught by the bench's CONTROL checks
[[fault]]
patch = "tests/faults/busy_clear_all.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/busy_clear_lost.patch"
fails = "bench"
