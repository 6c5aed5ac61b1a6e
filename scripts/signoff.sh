#!/usr/bin/env bash
# the full sign-off: every stage to GDS and views, the sign-off command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
export BUILD="$build"
threads=${THREADS:-4}
out="$build/signoff/dpc_cluster"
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
  grep -E "^(SIGNOFF|latency|ir_virus|check_views|skew|port|clock_drop|slvt|scan|xcheck)" "$log" | sed 's/^/    /'
}

# a failed stage leaves nothing to judge, so the run stops there
make final gds views || exit 1

# the sign-off command in its own folder, then the checks that it does not make
# SIGNOFF_FLAGS may add --record or --release
step command signoff run signoff/dpc_cluster.toml -j "$threads" --out "$out" ${SIGNOFF_FLAGS:-}
step ir_virus make ir-virus IR_SIGNOFF="$out"
step views make check-views
step skew make check-skew SKEW_DB="$build/final/dpc_cluster.odb" SKEW_SPEF="$build/final/dpc_cluster.spef"
step clock_drop make check-clock-drop IR_DEF="$build/final/dpc_cluster.def" \
    IR_VOLTAGES="$out/ir/VDD.voltage.csv $out/ir/VSS.voltage.csv"
step slvt make check-slvt SLVT_DESIGN="$build/final/dpc_cluster.v"
step scan_shift make scan-shift SCAN_NETLIST="$build/final/dpc_cluster.v"
step checkers make sim-checkers
step xcheck make xcheck
step checks_refuse_bad make checks-bad
step views_refuse_bad make check-views-bad
step ir_virus_refuses_bad make ir-virus-bad IR_SIGNOFF="$out"

echo
[ -n "$failures" ] && echo "signoff: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
