#!/usr/bin/env bash
# Checks of every landing: function, the flow through placement, equivalence and the early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED after $((SECONDS - start)) s"
  fi
}

# The sign-off command's verdict line decides, not only its exit code
signoff_step() {
  local out=$1
  shift
  signoff run ${CONFIG:-signoff/trk_core.toml} "$@" --out "$out" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

mkdir -p build/signoff
step function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants
step flow make place
step floorplan make check
step abstract make check-abstract ABSTRACT_LEF=views/trk_core.lef ABSTRACT_DEF=build/pnr/6_place.def
step abstract-mutants make check-abstract-mutants ABSTRACT_LEF=views/trk_core.lef ABSTRACT_DEF=build/pnr/6_place.def
step equivalence make equiv
step equivalence-mutant make equiv-mutant
step scan-shift make scan-shift
step scan-shift-mutant make scan-shift-mutant
step x-check make xcheck
step x-check-mutant make xcheck-mutant
# The bank gates against their banks' loads at the workload, banks named from the placed netlist
step gate-activity make gate-activity ACTIVITY_NETLIST=build/equiv/in/placed.v
step gate-activity-mutant make gate-activity-mutant ACTIVITY_NETLIST=build/equiv/in/placed.v
step cell-report-input make check-cell-report-input
step early signoff_step build/signoff/ci_early --early build/pnr/6_place.def

# The model writes every bench run again, byte for byte as tests/cases holds it
step cases make cases

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
