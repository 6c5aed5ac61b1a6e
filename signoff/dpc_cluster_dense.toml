# release 3.0, the dense tile: the function of 1.3 at 909 ps, laid out anew in a 1.4:1 outline
# of 173.124 x 123.660 um; the design is the 1.3 copy with the derivative's patches, laid out
# by the copy's own flow
include = ["signoff/dpc_cluster_dense.limits.toml", "signoff/dpc_cluster_dense.bumps.toml"]
design = "build/release30/design.json"
patience = 3

[files]
synth = "build/release30/src/build/synth/dpc_cluster.v"
def = "build/release30/src/build/final/dpc_cluster.def"
gds = "build/release30/src/build/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["build/release30/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release30/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release30/src/tb/models/fakeram.sv", "build/release30/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release30/src/tb/models/fakeram.sv", "build/release30/src/tb/models/fakeram7_256x32.sv"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# register port, as in 1.3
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
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 0 passes from core_clk to the reg_clk flops at its tail"

# the chip's buses keep their order: every port on the edge and in the place of the edge's
# order that it has in 1.3, on a new outline
[frozen]
start = "build/release13/final/dpc_cluster.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 is a new implementation in a smaller outline, so placement, wiring, logic, the pins' places and the outline differ from 1.3 by design; the ports and the order of the pins along each edge are kept so that the chip's bus routing keeps its order"

# the outline frozen at the derivative's RTL freeze
[[goal]]
figure = "die_width_um"
min = 173.124
max = 173.124

[[goal]]
figure = "die_height_um"
min = 123.660
max = 123.660

# the faults of 1.0 and 1.3, on the derivative's sources; the white-box checkers may not stand
# in the sign-off bench, so the first two are judged on the copy's own runs with them
[[fault]]
patch = "tests/faults/dense_operand_extra_stage.patch"
command = 'make -C build/release30/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release30/src/build/fault_sim/test=workload.log; false; }'
says = "operand path 4 cycles"

[[fault]]
patch = "tests/faults/dense_lane_valid_reset.patch"
command = 'make -C build/release30/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release30/src/build/fault_sim/test=workload.log; false; }'
says = "operand, product and tree valid are 010"

[[fault]]
patch = "tests/faults/dense_bist_compare_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/dense_busy_clear_all.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dense_busy_clear_lost.patch"
fails = "bench"
