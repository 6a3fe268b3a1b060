#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and prints the count at the end.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# a sign-off run passes unless its verdict is FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  signoff run "$@" | tee "$log.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.verdict"
}

# MODEL AND CASES
step model_tests python3 -m pytest -q model
step cases_regenerate bash -c 'python3 model/make_cases.py --out build/ci/cases && diff -r tests/cases build/ci/cases'

# BENCH IN THE TEAM'S SIMULATOR
step bench_team_simulator make bench-sim

# FUNCTION AT BOTH LEVELS
step signoff_function_erg_part signoff_step build/ci/function_erg_part signoff/erg_part.toml -j 8 --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function_erg_part
step signoff_function_erg signoff_step build/ci/function_erg signoff/erg.toml -j 8 --only "$SIGNOFF_FUNCTION" --out build/signoff/ci_function_erg

# FLOW AT FULL SIZE
step flow make place-erg
step flow_partition_route make final-erg_part
# routed slack at every corner, as the detailed-route stages print it; no slack miss is pending at either level
routed_slack() {
  local lines
  lines=$(grep -E "^$2 [a-z]+: setup WNS" "$1")
  [ -n "$lines" ] || { echo "no slack lines in $1"; return 1; }
  echo "$lines"
  ! echo "$lines" | grep -Eq "WNS -|TNS -"
}
step partition_routed_slack routed_slack build/erg_part/drt.log drt
step flow_top_route make final-erg
step top_routed_slack routed_slack build/erg/top_drt.log top_drt
# final netlists against the RTL, then from X after reset; each self-test must see its check fail
step equivalence make equiv-erg_part equiv-erg equiv-selftest
step xcheck make xcheck xcheck-selftest
# scan chains shifted on the final netlists, lengths held together
step scan_shift make scan-shift-erg_part scan-shift-erg
step scan_shift_selftest make scan-shift-selftest-erg_part scan-shift-selftest-erg scan-balance-selftest
step floorplan_check make check-floorplan
step floorplan_check_selftest make check-floorplan-selftest
step power_sources_check make check-power-sources check-power-sources-selftest
# timing, clock arrivals, hold buffers and sizes across both levels, with their self-tests; the checks
# that fail must be exactly those listed as own:CHECK in signoff/pending
own_checks() {
  make own-checks
  local failing listed
  failing=$(sed -n 's/^own checks failed://p' build/ci/own_checks.log | tr ' ' '\n' | sed '/^$/d' | sort)
  listed=$(sed -n 's/^own:\([^ ]*\) .*/\1/p' signoff/pending | sort)
  echo "failing: ${failing:-none}; listed: ${listed:-none}"
  [ "$failing" = "$listed" ]
}
step own_checks own_checks
step signoff_early_erg_part signoff_step build/ci/early_erg_part signoff/erg_part.toml --early build/erg_part/place.def --out build/signoff/ci_early_erg_part
step signoff_early_erg signoff_step build/ci/early_erg signoff/erg.toml --early build/erg/place.def --out build/signoff/ci_early_erg

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
