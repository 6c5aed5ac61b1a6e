# release 1.4, the 1.1 GHz part laid out anew from its mended RTL in the 1.3 tile; the design is
# the 1.3 copy with the grade's flow and the mend, laid out by the copy's own flow
include = ["signoff/dpc_cluster.limits.toml", "signoff/bump_sources.toml"]
design = "build/release14/design.json"
patience = 3

[files]
synth = "build/release14/src/build/synth/dpc_cluster.v"
def = "build/release14/src/build/final/dpc_cluster.def"
gds = "build/release14/src/build/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["build/release14/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release14/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release14/src/tb/models/fakeram.sv", "build/release14/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release14/src/tb/models/fakeram.sv", "build/release14/src/tb/models/fakeram7_256x32.sv"]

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
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 0 passes from core_clk to the reg_clk flops at its tail"

# release 1.4 drops into the 1.3 tile: every pin at the place, layer and order of 1.3
[frozen]
start = "build/release13/final/dpc_cluster.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is a new implementation of the base layers and metals from the mended RTL, so placement, wiring and logic differ from 1.3 by design; the ports, their pins and order and the outline are kept so that the chip's top-level wiring stays"

[[goal]]
figure = "die_width_um"
min = 186.354
max = 186.354

[[goal]]
figure = "die_height_um"
min = 133.110
max = 133.110

# the faults of 1.0 and 1.3, on the copy of 1.4; the white-box checkers may not stand in the
# sign-off bench, so the first two are judged on the copy's own runs with them
[[fault]]
patch = "tests/faults/r14_operand_extra_stage.patch"
command = 'make -C build/release14/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release14/src/build/fault_sim/test=workload.log; false; }'
says = "operand path 4 cycles"

[[fault]]
patch = "tests/faults/r14_lane_valid_reset.patch"
command = 'make -C build/release14/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release14/src/build/fault_sim/test=workload.log; false; }'
says = "operand, product and tree valid are 010"

[[fault]]
patch = "tests/faults/r14_bist_compare_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/r14_busy_clear_all.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r14_busy_clear_lost.patch"
fails = "bench"

# the drain's starvation guard as 1.3 has it, and as 2.0 and 3.2 first mended it; the hazards
# run bounds the spacing of DOT responses beside a FILL and a DRAIN that share a bank
[[fault]]
patch = "tests/faults/r14_guard_counts_fill.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/faults/r14_guard_holds_on_fill.patch"
fails = "bench:run/test=hazards"
