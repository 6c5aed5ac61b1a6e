include = ["signoff/dpc_cluster.limits.toml", "signoff/bump_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpc_cluster.v"
def = "build/final/dpc_cluster.def"
gds = "build/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram.sv", "tb/models/fakeram7_256x32.sv"]

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# register port: toggle handshakes with held address, data and read data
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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 0 passes from core_clk to the reg_clk flops at its tail"

# the outline, frozen at RTL freeze
[[goal]]
figure = "die_width_um"
max = 186.354

[[goal]]
figure = "die_height_um"
max = 133.110

# The white-box checkers of tb/dpc_checkers.sv may not stand in the sign-off bench, which must not reach
# inside the design, so the first two faults are judged on the project's own RTL runs with them.

# an extra operand register stage, caught by the operand path latency check
[[fault]]
patch = "tests/faults/operand_extra_stage.patch"
command = 'make sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/fault_sim/test=workload.log; false; }'
says = "operand path 4 cycles"

# a phantom lane beat after reset, caught by the lane valid checker
[[fault]]
patch = "tests/faults/lane_valid_reset.patch"
command = 'make sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/fault_sim/test=workload.log; false; }'
says = "operand, product and tree valid are 010"

# the BIST compare stuck off, caught by the BIST run with a stuck memory cell
[[fault]]
patch = "tests/faults/bist_compare_stuck.patch"
fails = "bench:run/test=bist"
