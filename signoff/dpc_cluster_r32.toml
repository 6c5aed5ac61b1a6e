# release 3.2, power recovery in the dense tile: the RTL, outline, grid and bumps of 3.1, laid out
# again with clock gates inferred at synthesis in front of the idle register groups; the design
# is the 3.1 copy with the patches of dense/power
include = ["signoff/dpc_cluster_dense.limits.toml", "signoff/dpc_cluster_r31.bumps.toml"]
design = "build/release32/design.json"
patience = 3

[files]
synth = "build/release32/src/build/synth/dpc_cluster.v"
def = "build/release32/src/build/final/dpc_cluster.def"
gds = "build/release32/src/build/gds/dpc_cluster.gds"

[[mode]]
name = "func"
sdc = ["build/release32/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/release32/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/release32/src/tb/models/fakeram.sv", "build/release32/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release32/src/tb/models/fakeram.sv", "build/release32/src/tb/models/fakeram7_256x32.sv"]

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

# the chip sees the tile of 3.1: the same ports, pin shapes, pin order and outline
[frozen]
start = "build/release31/src/build/final/dpc_cluster.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.2 lays out the RTL of 3.0 again in the 3.1 outline with clock gates that synthesis infers, so the netlist, placement, wiring and clock tree differ by design. The logic is not kept here, since inferred gates replace enable multiplexers and timing repair remaps gates, which the command counts as changes of logic; the equivalence proof of the final netlist against the 3.0 RTL, with the hints of the synthesis that inferred the gates, covers the function instead, and make d32-macros holds the macro row, the scale pair and the keep-out to their 3.1 places"

# the outline frozen at the derivative's RTL freeze
[[goal]]
figure = "die_width_um"
min = 173.124
max = 173.124

[[goal]]
figure = "die_height_um"
min = 123.660
max = 123.660

# the faults of 3.1, planted on the copy of 3.2; the white-box checkers may not stand
# in the sign-off bench, so the first two are judged on the copy's own runs with them
[[fault]]
patch = "tests/faults/r32_operand_extra_stage.patch"
command = 'make -C build/release32/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release32/src/build/fault_sim/test=workload.log; false; }'
says = "operand path 4 cycles"

[[fault]]
patch = "tests/faults/r32_lane_valid_reset.patch"
command = 'make -C build/release32/src sim-checkers CHECKER_SIM_DIR=build/fault_sim || { grep -h "BENCH FAIL" build/release32/src/build/fault_sim/test=workload.log; false; }'
says = "operand, product and tree valid are 010"

[[fault]]
patch = "tests/faults/r32_bist_compare_stuck.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/r32_busy_clear_all.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r32_busy_clear_lost.patch"
fails = "bench"

# the drain's starvation guard before its mends; the hazards run holds DOT responses beside a
# FILL and a DRAIN that share a bank to a bound on their spacing
[[fault]]
patch = "tests/faults/r32_guard_counts_fill.patch"
fails = "bench:run/test=hazards"

[[fault]]
patch = "tests/faults/r32_guard_holds_on_fill.patch"
fails = "bench:run/test=hazards"
