#!/usr/bin/env bash
# the full sign-off: every stage to GDS and views, the sign-off command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
export BUILD="$build"
threads=${THREADS:-4}
out="$build/signoff/dpc_cluster"
# the run that the IR maps name
run=${RUN_NAME:-development}
mkdir -p "$build/signoff"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$build/signoff/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED in $((SECONDS - start)) s, see $log"
  fi
  grep -E "^(SIGNOFF|latency|ir_virus|ir_skew|check_views|skew|port|clock_drop|slvt|scan|xcheck|eco|final|equiv|PASS|FAIL|bound|VDD|VSS|SS|FF|spare|spares|place|route|masks|r13|apply|prune|join|splice|g20|r14|classes)" "$log" | sed 's/^/    /'
}

# the sign-off command of a release runs in the background, two at most at a time, while
# the next release is built; the checks that read its results follow signoff_wait
declare -A signoff_pids
signoff_start() {
  local name=$1 config=$2 out=$3
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    sleep 10
  done
  rm -f "$build/signoff/$name.status"
  ( signoff run "$config" -j "$threads" --out "$out" ${SIGNOFF_FLAGS:-} > "$build/signoff/$name.log" 2>&1
    echo $? > "$build/signoff/$name.status" ) &
  signoff_pids[$name]=$!
  echo "signoff: $name started"
}

signoff_wait() {
  local name=$1
  wait "${signoff_pids[$name]}"
  if [ "$(cat "$build/signoff/$name.status" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "signoff: $name FAILED, see $build/signoff/$name.log"
  fi
  grep -E "^SIGNOFF" "$build/signoff/$name.log" | sed 's/^/    /'
}

# a failed stage leaves nothing to judge, so the run stops there
make final gds views || exit 1

# the sign-off command in its own folder, then the checks that it does not make
# SIGNOFF_FLAGS may add --record or --release
signoff_start command signoff/dpc_cluster.toml "$out"
step views make check-views
step skew make check-skew SKEW_DB="$build/final/dpc_cluster.odb" SKEW_SPEF="$build/final/dpc_cluster.spef"
step slvt make check-slvt SLVT_DESIGN="$build/final/dpc_cluster.v"
step scan_shift make scan-shift SCAN_NETLIST="$build/final/dpc_cluster.v"
step checkers make sim-checkers
step xcheck make xcheck
step checks_refuse_bad make checks-bad
step floorplan make check-floorplan
step views_refuse_bad make check-views-bad

# release 1.1: the ECO on the 1.0 database, its own sign-off and the same checks
eco="$build/release11"
eco_out="$build/signoff/dpc_cluster_eco"
step eco_layout make eco-source eco-synth eco-layout eco-views
signoff_start eco_command signoff/dpc_cluster_eco.toml "$eco_out"
step eco_equiv make eco-equiv
step eco_views make eco-check-views
step eco_skew make check-skew SKEW_DB="$eco/final/dpc_cluster.odb" SKEW_SPEF="$eco/final/dpc_cluster.spef" CHECKS_DIR="$eco/checks"
step eco_slvt make check-slvt SLVT_DESIGN="$eco/final/dpc_cluster.v"
step eco_scan_shift make scan-shift SCAN_NETLIST="$eco/final/dpc_cluster.v" SCAN_CHAINS="$eco/scan/scan_chains.txt" \
    CHECKS_DIR="$eco/checks"
step eco_checkers make -C "$eco/src" sim-checkers
step eco_xcheck make -C "$eco/src" xcheck
step eco_proof make -C "$eco/src" proof-busy-wrap
step eco_proof_refuses_bad make -C "$eco/src" proof-busy-wrap-bad

# release 1.2: spare cells on the 1.1 database, its own sign-off and the same checks
spare="$build/release12"
spare_out="$build/signoff/dpc_cluster_r12"
step spare_layout make spare-source spare-layout spare-views
signoff_start spare_command signoff/dpc_cluster_r12.toml "$spare_out"
step spare_distance make spare-distance
step spare_distance_refuses_bad make spare-distance-bad
step spare_equiv make spare-equiv
step spare_views make spare-check-views
step spare_skew make check-skew SKEW_DB="$spare/final/dpc_cluster.odb" SKEW_SPEF="$spare/final/dpc_cluster.spef" \
    CHECKS_DIR="$spare/checks"
step spare_slvt make check-slvt SLVT_DESIGN="$spare/final/dpc_cluster.v"
step spare_scan_shift make scan-shift SCAN_NETLIST="$spare/final/dpc_cluster.v" SCAN_CHAINS="$eco/scan/scan_chains.txt" \
    SCAN_SPARE_PREFIX=spare_ CHECKS_DIR="$spare/checks"
step spare_scan_refuses_spares make scan-spares-bad SCAN_NETLIST="$spare/final/dpc_cluster.v" \
    SCAN_CHAINS="$eco/scan/scan_chains.txt" CHECKS_DIR="$spare/checks"
step spare_checkers make -C "$spare/src" sim-checkers
step spare_xcheck make -C "$spare/src" xcheck
step spare_proof make -C "$spare/src" proof-busy-wrap

# release 1.3: the metal-only change on the 1.2 spares, its own sign-off and the same checks
r13="$build/release13"
r13_out="$build/signoff/dpc_cluster_r13"
step r13_layout make r13-source r13-synth r13-layout r13-views
signoff_start r13_command signoff/dpc_cluster_r13.toml "$r13_out"
step r13_masks make r13-masks
step r13_equiv make r13-equiv
step r13_spare_distance make r13-spare-distance
step r13_spare_distance_refuses_bad make r13-spare-distance-bad
step r13_views make r13-check-views
step r13_skew make check-skew SKEW_DB="$r13/final/dpc_cluster.odb" SKEW_SPEF="$r13/final/dpc_cluster.spef" \
    CHECKS_DIR="$r13/checks"
step r13_slvt make check-slvt SLVT_DESIGN="$r13/final/dpc_cluster.v"
step r13_scan_shift make scan-shift SCAN_NETLIST="$r13/final/dpc_cluster.v" SCAN_CHAINS="$eco/scan/scan_chains.txt" \
    SCAN_SPARE_PREFIX=spare_ CHECKS_DIR="$r13/checks"
step r13_checkers make -C "$r13/src" sim-checkers
step r13_xcheck make -C "$r13/src" xcheck
step r13_proof make -C "$r13/src" proof-busy-wrap

# release 1.4: the 1.1 GHz part laid out anew from its mended RTL in the 1.3 copy by the grade's
# flow, its own sign-off and the same checks, run by the copy's make on its own build folder
r14="$build/release14/src"
r14_out="$build/signoff/dpc_cluster_r14"
r14_in_copy=(make -C "$r14" BUILD=build THREADS="$threads" PIN_DEF="$PWD/$build/release13/final/dpc_cluster.def")
step r14_layout make r14-source r14-layout r14-views
signoff_start r14_command signoff/dpc_cluster_r14.toml "$r14_out"
step r14_pins make r14-pins
step r14_equiv make r14-equiv
step r14_pins_def "${r14_in_copy[@]}" check-pins
step r14_spare_distance "${r14_in_copy[@]}" check-spares
step r14_spare_distance_refuses_bad "${r14_in_copy[@]}" check-spares-bad
step r14_views make r14-check-views
step r14_skew "${r14_in_copy[@]}" check-skew SKEW_DB=build/final/dpc_cluster.odb SKEW_SPEF=build/final/dpc_cluster.spef
step r14_slvt "${r14_in_copy[@]}" check-slvt SLVT_DESIGN=build/final/dpc_cluster.v
step r14_scan_shift "${r14_in_copy[@]}" scan-shift SCAN_NETLIST=build/final/dpc_cluster.v SCAN_SPARE_PREFIX=spare_
step r14_checkers "${r14_in_copy[@]}" sim-checkers
step r14_xcheck "${r14_in_copy[@]}" xcheck
step r14_proof "${r14_in_copy[@]}" proof-busy-wrap
step r14_floorplan "${r14_in_copy[@]}" check-floorplan

# release 2.0: the 1.2 GHz grade, laid out from its own RTL in the 1.3 copy by the copy's flow,
# its own sign-off and the same checks, run by the copy's make on its own build folder
g20="$build/release20/src"
g20_out="$build/signoff/dpc_cluster_1g2"
g20_in_copy=(make -C "$g20" BUILD=build THREADS="$threads" PIN_DEF="$PWD/$build/release13/final/dpc_cluster.def")
step g20_layout make g20-source g20-synth g20-layout g20-views
signoff_start g20_command signoff/dpc_cluster_1g2.toml "$g20_out"
step g20_pins make g20-pins
step g20_pins_refuse_bad make g20-pins-bad
step g20_equiv make g20-equiv
step g20_pins_def "${g20_in_copy[@]}" check-pins
step g20_pins_def_refuse_bad "${g20_in_copy[@]}" check-pins-bad
step g20_spare_distance "${g20_in_copy[@]}" check-spares
step g20_spare_distance_refuses_bad "${g20_in_copy[@]}" check-spares-bad
step g20_views make g20-check-views
step g20_skew "${g20_in_copy[@]}" check-skew SKEW_DB=build/final/dpc_cluster.odb SKEW_SPEF=build/final/dpc_cluster.spef
step g20_slvt "${g20_in_copy[@]}" check-slvt SLVT_DESIGN=build/final/dpc_cluster.v
step g20_scan_shift "${g20_in_copy[@]}" scan-shift SCAN_NETLIST=build/final/dpc_cluster.v SCAN_SPARE_PREFIX=spare_
step g20_checkers "${g20_in_copy[@]}" sim-checkers
step g20_xcheck "${g20_in_copy[@]}" xcheck
step g20_proof "${g20_in_copy[@]}" proof-busy-wrap
step g20_floorplan "${g20_in_copy[@]}" check-floorplan

# release 3.0: the dense tile, laid out from the 1.3 RTL in its own outline by the copy's flow,
# its own sign-off and the same checks, run by the copy's make on its own build folder; the
# floorplan check holds it to its own utilization and refuses the 1.0 layout at that figure
d30="$build/release30/src"
d30_out="$build/signoff/dpc_cluster_dense"
d30_in_copy=(make -C "$d30" BUILD=build THREADS="$threads" PIN_DEF="$PWD/$build/release13/final/dpc_cluster.def")
step d30_layout make d30-source d30-layout d30-views
signoff_start d30_command signoff/dpc_cluster_dense.toml "$d30_out"
step d30_floorplan "${d30_in_copy[@]}" check-floorplan
step d30_floorplan_refuses_1_0 make d30-floorplan-bad
step d30_pins make d30-pins
step d30_pins_refuse_bad make d30-pins-bad
step d30_equiv make d30-equiv
step d30_spare_distance "${d30_in_copy[@]}" check-spares
step d30_spare_distance_refuses_bad "${d30_in_copy[@]}" check-spares-bad
step d30_views make d30-check-views
step d30_skew "${d30_in_copy[@]}" check-skew SKEW_DB=build/final/dpc_cluster.odb SKEW_SPEF=build/final/dpc_cluster.spef
step d30_slvt "${d30_in_copy[@]}" check-slvt SLVT_DESIGN=build/final/dpc_cluster.v
step d30_scan_shift "${d30_in_copy[@]}" scan-shift SCAN_NETLIST=build/final/dpc_cluster.v SCAN_SPARE_PREFIX=spare_
step d30_checkers "${d30_in_copy[@]}" sim-checkers
step d30_xcheck "${d30_in_copy[@]}" xcheck
step d30_proof "${d30_in_copy[@]}" proof-busy-wrap

# release 3.1: the dense tile laid out again from the 3.0 RTL with the grid and bump offset of its
# trial and the port registers' clock leaf rebalanced, its own sign-off and the same checks, run
# by the copy's make on its own build folder, with the chip's share of the drop judged at its bars
d31="$build/release31/src"
d31_out="$build/signoff/dpc_cluster_r31"
d31_in_copy=(make -C "$d31" BUILD=build THREADS="$threads" PIN_DEF="$PWD/$build/release13/final/dpc_cluster.def")
step d31_layout make d31-source d31-layout d31-views
signoff_start d31_command signoff/dpc_cluster_r31.toml "$d31_out"
step d31_floorplan "${d31_in_copy[@]}" check-floorplan
step d31_pins make d31-pins
step d31_pins_refuse_bad make d31-pins-bad
step d31_equiv make d31-equiv
step d31_spare_distance "${d31_in_copy[@]}" check-spares
step d31_spare_distance_refuses_bad "${d31_in_copy[@]}" check-spares-bad
step d31_views make d31-check-views
step d31_skew "${d31_in_copy[@]}" check-skew SKEW_DB=build/final/dpc_cluster.odb SKEW_SPEF=build/final/dpc_cluster.spef
step d31_slvt "${d31_in_copy[@]}" check-slvt SLVT_DESIGN=build/final/dpc_cluster.v
step d31_scan_shift "${d31_in_copy[@]}" scan-shift SCAN_NETLIST=build/final/dpc_cluster.v SCAN_SPARE_PREFIX=spare_
step d31_checkers "${d31_in_copy[@]}" sim-checkers
step d31_xcheck "${d31_in_copy[@]}" xcheck
step d31_proof "${d31_in_copy[@]}" proof-busy-wrap
step d31_congestion make d31-congestion
step d31_congestion_refuses_bad make d31-congestion-bad
step d31_macros make d31-macros
step d31_macros_refuse_bad make d31-macros-bad
step d31_port_leaves make d31-port-leaves

# release 3.2, the 3.0 RTL of revision 0x06 with inferred clock gates in the 3.1 tile, its own
# sign-off and every check of 3.1, with the gates' enables, the power against 3.1 and the IR
# load with the gated clock nets at the root's rate
d32="$build/release32/src"
d32_out="$build/signoff/dpc_cluster_r32"
d32_in_copy=(make -C "$d32" BUILD=build THREADS="$threads" PIN_DEF="$PWD/$build/release13/final/dpc_cluster.def")
step d32_layout make d32-source d32-layout d32-views
signoff_start d32_command signoff/dpc_cluster_r32.toml "$d32_out"
step d32_floorplan "${d32_in_copy[@]}" check-floorplan
step d32_pins make d32-pins
step d32_pins_refuse_bad make d32-pins-bad
step d32_equiv make d32-equiv
step d32_spare_distance "${d32_in_copy[@]}" check-spares
step d32_spare_distance_refuses_bad "${d32_in_copy[@]}" check-spares-bad
step d32_views make d32-check-views
step d32_views_refuse_bad "${d32_in_copy[@]}" check-views-bad
step d32_skew "${d32_in_copy[@]}" check-skew SKEW_DB=build/final/dpc_cluster.odb SKEW_SPEF=build/final/dpc_cluster.spef
step d32_slvt "${d32_in_copy[@]}" check-slvt SLVT_DESIGN=build/final/dpc_cluster.v
step d32_scan_shift "${d32_in_copy[@]}" scan-shift SCAN_NETLIST=build/final/dpc_cluster.v SCAN_SPARE_PREFIX=spare_
step d32_checkers "${d32_in_copy[@]}" sim-checkers
step d32_xcheck "${d32_in_copy[@]}" xcheck
step d32_proof "${d32_in_copy[@]}" proof-busy-wrap
step d32_congestion make d32-congestion
step d32_macros make d32-macros
step d32_port_leaves make d32-port-leaves
step d32_gating "${d32_in_copy[@]}" check-gating
step d32_gating_final "${d32_in_copy[@]}" check-gating-final
# a late clock at a bank gate, which moves no register and so not the port reference
step d32_gating_refuses_bad "${d32_in_copy[@]}" check-gating-bad 'GATING_BAD_GATE=g_element_bank[3].u_bank_port/u_clock_gate/u_icg'
step d31_power_idle make power-idle POWER_RELEASE=r31
step d32_power_idle make power-idle POWER_RELEASE=r32
step d32_power_idle_check make check-power-idle
step d32_power_idle_refuses_bad make check-power-idle-bad

# the results of each release's sign-off, and the checks that read them
signoff_wait command
step ir_virus make ir-virus IR_SIGNOFF="$out"
step ir_macro_bound make ir-macro-bound
step ir_skew make ir-skew
step clock_drop make check-clock-drop IR_DEF="$build/final/dpc_cluster.def" \
    IR_VOLTAGES="$out/ir/VDD.voltage.csv $out/ir/VSS.voltage.csv"
step ir_virus_refuses_bad make ir-virus-bad IR_SIGNOFF="$out"
step ir_maps make ir-maps IR_MAPS_RUN="$run"
step ir_map_check make ir-map-check
signoff_wait eco_command
step eco_ir_virus make ir-virus IR_LAYOUT="$eco/final/dpc_cluster" IR_SIGNOFF="$eco_out" IR_VIRUS_DIR="$eco/ir_virus"
step eco_ir_macro_bound make ir-macro-bound IR_LAYOUT="$eco/final/dpc_cluster" IR_VIRUS_DIR="$eco/ir_virus"
step eco_ir_skew make ir-skew IR_LAYOUT="$eco/final/dpc_cluster" IR_VIRUS_DIR="$eco/ir_virus" IR_SKEW_DIR="$eco/ir_skew"
step eco_clock_drop make check-clock-drop IR_DEF="$eco/final/dpc_cluster.def" \
    IR_VOLTAGES="$eco_out/ir/VDD.voltage.csv $eco_out/ir/VSS.voltage.csv"
signoff_wait spare_command
step spare_ir_virus make ir-virus IR_LAYOUT="$spare/final/dpc_cluster" IR_SIGNOFF="$spare_out" IR_VIRUS_DIR="$spare/ir_virus"
step spare_ir_macro_bound make ir-macro-bound IR_LAYOUT="$spare/final/dpc_cluster" IR_VIRUS_DIR="$spare/ir_virus"
step spare_ir_skew make ir-skew IR_LAYOUT="$spare/final/dpc_cluster" IR_VIRUS_DIR="$spare/ir_virus" IR_SKEW_DIR="$spare/ir_skew"
step spare_clock_drop make check-clock-drop IR_DEF="$spare/final/dpc_cluster.def" \
    IR_VOLTAGES="$spare_out/ir/VDD.voltage.csv $spare_out/ir/VSS.voltage.csv"
signoff_wait r13_command
step r13_ir_virus make ir-virus IR_LAYOUT="$r13/final/dpc_cluster" IR_SIGNOFF="$r13_out" IR_VIRUS_DIR="$r13/ir_virus"
step r13_ir_macro_bound make ir-macro-bound IR_LAYOUT="$r13/final/dpc_cluster" IR_VIRUS_DIR="$r13/ir_virus"
step r13_ir_skew make ir-skew IR_LAYOUT="$r13/final/dpc_cluster" IR_VIRUS_DIR="$r13/ir_virus" IR_SKEW_DIR="$r13/ir_skew"
step r13_clock_drop make check-clock-drop IR_DEF="$r13/final/dpc_cluster.def" \
    IR_VOLTAGES="$r13_out/ir/VDD.voltage.csv $r13_out/ir/VSS.voltage.csv"
signoff_wait r14_command
step r14_ir_virus "${r14_in_copy[@]}" ir-virus IR_SIGNOFF="$PWD/$r14_out"
step r14_ir_macro_bound "${r14_in_copy[@]}" ir-macro-bound
step r14_ir_skew "${r14_in_copy[@]}" ir-skew
step r14_clock_drop "${r14_in_copy[@]}" check-clock-drop IR_DEF=build/final/dpc_cluster.def \
    IR_VOLTAGES="$PWD/$r14_out/ir/VDD.voltage.csv $PWD/$r14_out/ir/VSS.voltage.csv"
signoff_wait g20_command
step g20_ir_virus "${g20_in_copy[@]}" ir-virus IR_SIGNOFF="$PWD/$g20_out"
step g20_ir_macro_bound "${g20_in_copy[@]}" ir-macro-bound
step g20_ir_skew "${g20_in_copy[@]}" ir-skew
step g20_clock_drop "${g20_in_copy[@]}" check-clock-drop IR_DEF=build/final/dpc_cluster.def \
    IR_VOLTAGES="$PWD/$g20_out/ir/VDD.voltage.csv $PWD/$g20_out/ir/VSS.voltage.csv"
signoff_wait d30_command
step d30_ir_virus "${d30_in_copy[@]}" ir-virus IR_SIGNOFF="$PWD/$d30_out"
step d30_ir_macro_bound "${d30_in_copy[@]}" ir-macro-bound
step d30_ir_skew "${d30_in_copy[@]}" ir-skew
step d30_clock_drop "${d30_in_copy[@]}" check-clock-drop IR_DEF=build/final/dpc_cluster.def \
    IR_VOLTAGES="$PWD/$d30_out/ir/VDD.voltage.csv $PWD/$d30_out/ir/VSS.voltage.csv"
step d30_ir_maps make dense-ir-maps IR_DENSE_RUN="$run"
step d30_ir_map_check make dense-ir-map-check

signoff_wait d31_command
step d31_hold make d31-hold
step d31_hold_refuses_bad make d31-hold-bad
step d31_ir_virus "${d31_in_copy[@]}" ir-virus IR_SIGNOFF="$PWD/$d31_out"
step d31_ir_macro_bound "${d31_in_copy[@]}" ir-macro-bound
step d31_ir_share "${d31_in_copy[@]}" ir-share IR_SHARE_NAME=3.1 IR_SHARE_BARS="--drop-bar 2.5 --bound-bar 2.5 --clock-bar 1.5 --share-bar 0.5"
step d31_ir_share_refuses_bad make ir-share-bad
step d31_ir_skew make d31-ir-skew
step d31_ir_skew_refuses_bad make d31-ir-skew-bad
step d31_clock_drop "${d31_in_copy[@]}" check-clock-drop IR_DEF=build/final/dpc_cluster.def \
    IR_VOLTAGES="$PWD/$d31_out/ir/VDD.voltage.csv $PWD/$d31_out/ir/VSS.voltage.csv"
step d31_ir_maps make d31-ir-maps D31_RUN="$run"
step d31_ir_map_check make d31-ir-map-check
signoff_wait d32_command
step d32_hold make d32-hold D32_SIGNOFF_OUT="$d32_out"
step d32_power_workload make check-power-workload
step d32_power_workload_refuses_bad make check-power-workload-bad
step d32_ir_virus "${d32_in_copy[@]}" ir-virus IR_SIGNOFF="$PWD/$d32_out"
step d32_gated_power "${d32_in_copy[@]}" gated-power IR_SIGNOFF="$PWD/$d32_out"
step d32_gated_power_refuses_bad "${d32_in_copy[@]}" gated-power-bad IR_SIGNOFF="$PWD/$d32_out"
step d32_ir_virus_gated "${d32_in_copy[@]}" ir-virus-gated IR_SIGNOFF="$PWD/$d32_out"
step d32_ir_share "${d32_in_copy[@]}" ir-share-gated GATED_IR_NAME=3.2 IR_SHARE_BARS="--drop-bar 2.5 --bound-bar 2.5 --clock-bar 1.5 --share-bar 0.5"
step d32_clock_drop "${d32_in_copy[@]}" check-clock-drop-gated
step d32_ir_skew make d32-ir-skew
step d32_ir_maps make d32-ir-maps D32_RUN="$run"
step d32_ir_map_check make d32-ir-map-check
step ir_map_refuses_other make ir-map-check-bad
step ir_share_releases make ir-share-releases

echo
[ -n "$failures" ] && echo "signoff: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
