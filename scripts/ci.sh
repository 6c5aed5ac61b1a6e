#!/usr/bin/env bash
# the landing checks, in order; each step's log is kept under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
export BUILD="$build"
mkdir -p "$build/ci"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

step function signoff run signoff/dpc_cluster.toml --only lock,design,bench,mutants,coverage --out "$build/signoff/ci_function"
step checkers make sim-checkers
step synthesis make synth
step placement make place
step floorplan make check-floorplan
step floorplan_refuses_bad make check-floorplan-bad
step equivalence make equiv EQUIV_NETLIST="$build/place/dpc_cluster.v" EQUIV_DIR="$build/place/equiv"
step early signoff run signoff/dpc_cluster.toml --early "$build/place/dpc_cluster.def" --out "$build/signoff/ci_early"

# release 1.1: the bench, coverage and mutants on the patched copy, and the wrap proof
step eco_source make eco-source
step eco_function signoff run signoff/dpc_cluster_eco.toml --only lock,design,bench,mutants,coverage \
    --out "$build/signoff/ci_eco_function"
step eco_proof make -C "$build/release11/src" proof-busy-wrap
step eco_proof_refuses_bad make -C "$build/release11/src" proof-busy-wrap-bad

# release 1.2: the copy with the spare plan, its design check, and the distance check on small cases
step spare_source make spare-source
step spare_design signoff run signoff/dpc_cluster_r12.toml --only lock,design --out "$build/signoff/ci_spare_design"
step spare_distance_cases make spare-distance-cases

# release 1.3: the copy with the change and its synthesis, the bench with the planted wrong
# fixes, and the wire surgery on small cases
step r13_source make r13-source
step r13_function signoff run signoff/dpc_cluster_r13.toml --only lock,design,bench,faults \
    --out "$build/signoff/ci_r13_function"
step r13_wires_cases make r13-wires-cases

# release 1.4: the copy with the mended guard and the grade's flow, its bench with the planted
# faults; its flow through placement is that of 2.0 below
step r14_source make r14-source
step r14_function signoff run signoff/dpc_cluster_r14.toml --only lock,design,bench,faults \
    --out "$build/signoff/ci_r14_function"

# release 2.0: the grade's copy, its bench with the planted faults, the released synthesis with
# the guard's hold rule, the flow through placement with the pins of the 1.0 floorplan (which 1.1
# to 1.3 keep), the equivalence of that netlist and the early sign-off
g20="$build/release20/src"
step g20_source make g20-source
step g20_guard_netlist make g20-guard-netlist
step g20_function signoff run signoff/dpc_cluster_1g2.toml --only lock,design,bench,faults \
    --out "$build/signoff/ci_g20_function"
step g20_placement make -C "$g20" place check-floorplan BUILD=build PIN_DEF="$PWD/$build/floorplan/dpc_cluster.def"
step g20_equivalence make -C "$g20" equiv BUILD=build EQUIV_NETLIST="$PWD/$g20/build/place/dpc_cluster.v" \
    EQUIV_DIR=build/place/equiv
step g20_early signoff run signoff/dpc_cluster_1g2.toml --early "$g20/build/place/dpc_cluster.def" \
    --out "$build/signoff/ci_g20_early"

# release 3.0: the dense tile's copy, its bench with the planted faults, its flow through
# placement with the pins in the order of the 1.0 floorplan (which 1.1 to 1.3 keep), the
# floorplan check against its own utilization, the equivalence of that netlist and the early
# sign-off
d30="$build/release30/src"
step d30_source make d30-source
step d30_function signoff run signoff/dpc_cluster_dense.toml --only lock,design,bench,faults \
    --out "$build/signoff/ci_d30_function"
step d30_placement make -C "$d30" place check-floorplan BUILD=build PIN_DEF="$PWD/$build/floorplan/dpc_cluster.def"
step d30_equivalence make -C "$d30" equiv BUILD=build EQUIV_NETLIST="$PWD/$d30/build/place/dpc_cluster.v" \
    EQUIV_DIR=build/place/equiv
step d30_early signoff run signoff/dpc_cluster_dense.toml --early "$d30/build/place/dpc_cluster.def" \
    --out "$build/signoff/ci_d30_early"

# release 3.1: the RTL of 3.0 laid out with the new grid, so only its flow through placement with
# the straps over the macros, the floorplan check against its utilization and the early sign-off
d31="$build/release31/src"
step d31_source make d31-source
step d31_placement make -C "$d31" straps check-floorplan BUILD=build PIN_DEF="$PWD/$build/floorplan/dpc_cluster.def"
step d31_early signoff run signoff/dpc_cluster_r31.toml --early "$d31/build/straps/dpc_cluster.def" \
    --out "$build/signoff/ci_d31_early"

# release 3.2: the RTL of revision 0x06 with its bench and planted faults, synthesis with the
# inferred clock gates, the flow through placement with the straps, the floorplan check, the
# equivalence of the placed netlist with the gates' hints and the early sign-off
d32="$build/release32/src"
step d32_source make d32-source
step d32_function signoff run signoff/dpc_cluster_r32.toml --only lock,design,bench,faults \
    --out "$build/signoff/ci_d32_function"
step d32_placement make -C "$d32" straps check-floorplan BUILD=build PIN_DEF="$PWD/$build/floorplan/dpc_cluster.def"
step d32_equivalence make -C "$d32" equiv BUILD=build EQUIV_NETLIST="$PWD/$d32/build/place/dpc_cluster.v" \
    EQUIV_DIR=build/place/equiv
step d32_early signoff run signoff/dpc_cluster_r32.toml --early "$d32/build/straps/dpc_cluster.def" \
    --out "$build/signoff/ci_d32_early"

echo
[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
