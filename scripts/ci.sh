#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Judge a sign-off verdict: only PASS, OPEN and PARTIAL land
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff run "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(fail|FAIL|error)|SIGNOFF" "$log" | tail -40
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Hold placed setup slack to zero unless the pending list names it
slack_step() {
  local level=$1
  local summary=build/$level/reports/timing_summary.txt
  [ -f "$summary" ] || { echo "no timing summary for $level"; return 1; }
  cat "$summary"
  local worst
  worst=$(awk 'NR > 1 && $2 != "-" { if (min == "" || $2 + 0 < min) min = $2 + 0 } END { print min }' "$summary")
  [ -n "$worst" ] || { echo "timing summary of $level has no figure"; return 1; }
  if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
    if grep -q "^$level.place_setup " signoff/pending 2>/dev/null; then
      echo "$level: placed WNS $worst ps, listed in signoff/pending"
    else
      echo "$level: placed WNS $worst ps is not listed in signoff/pending"
      return 1
    fi
  fi
}

# Function: lock, design and testbench at both levels
step port.function signoff_step port_function signoff/urt_port.toml --only lock,design,bench
step quad.function signoff_step quad_function signoff/urt_quad.toml --only lock,design,bench

# Flow at full size, both levels, as far as it goes
step flow make place images
step port.slack slack_step urt_port
step quad.slack slack_step urt_quad

# Floorplan and scan targets, and the check's own bad case
step floorplan make check
step floorplan.case make check-cases

# Constraints and taps on the placed layouts
step port.early signoff_step port_early signoff/urt_port.toml --early build/urt_port/4_place.def
step quad.early signoff_step quad_early signoff/urt_quad.toml --early build/urt_quad/4_place.def

# Summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
