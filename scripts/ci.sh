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

# Run a step in the background into its own log
# The step's verdict and time go to a status file, which collect reads.
background() {
  local name=$1
  shift
  mkdir -p build/ci
  rm -f build/ci/$name.status
  (
    start=$(date +%s)
    if "$@" > build/ci/$name.out 2>&1; then
      echo "pass $(( $(date +%s) - start ))" > build/ci/$name.status
    else
      echo "FAIL $(( $(date +%s) - start ))" > build/ci/$name.status
    fi
  ) &
}

# Wait for a background step and count it
# A step that left no status (killed, or never started) counts as failed.
collect() {
  local name=$1
  wait
  echo "=== $name (in the background)"
  cat build/ci/$name.out 2>/dev/null
  local verdict seconds
  read -r verdict seconds < build/ci/$name.status 2>/dev/null || verdict=none
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "=== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ -n "${seconds:-}" ]; then
      echo "=== $name: FAIL ($seconds s)"
    else
      echo "=== $name: FAIL (no status left)"
    fi
  fi
}

# Judge a sign-off verdict: only PASS, OPEN and PARTIAL land
# Each run has its own folder, since runs go side by side and a run empties
# its folder first.
signoff_step() {
  local log=build/ci/$1.log
  local out=build/ci/$1
  shift
  mkdir -p build/ci
  signoff run "$@" -j 4 --out "$out" > "$log" 2>&1
  local status=$?
  grep -E "^(fail|FAIL|error)|SIGNOFF" "$log" | tail -40
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log"
}

# Pass a miss only when the pending list names it
listed() {
  grep -q "^$1 " signoff/pending 2>/dev/null
}

# Hold the routed setup and hold slack to zero
slack_step() {
  local level=$1
  local summary=build/$level/reports/final/timing_summary.txt
  [ -f "$summary" ] || { echo "no routed timing summary for $level"; return 1; }
  cat "$summary"
  local column kind worst status=0
  for column in 2:setup 5:hold; do
    kind=${column#*:}
    worst=$(awk -v c="${column%%:*}" 'NR > 1 && $c != "-" { if (min == "" || $c + 0 < min) min = $c + 0 } END { print min }' "$summary")
    [ -n "$worst" ] || { echo "timing summary of $level has no $kind figure"; return 1; }
    if awk -v w="$worst" 'BEGIN { exit !(w < 0) }'; then
      if listed "$level.route_$kind"; then
        echo "$level: routed $kind WNS $worst ps, listed in signoff/pending"
      else
        echo "$level: routed $kind WNS $worst ps is not listed in signoff/pending"
        status=1
      fi
    fi
  done
  return $status
}

# Hold the router's own checks: violations left, unrouted nets, overflow
route_step() {
  local level=$1
  local log=build/$level/6_route.log
  local drc=build/$level/reports/6_route/route_drc.rpt
  [ -f "$log" ] && [ -f "$drc" ] || { echo "no routing log or report for $level"; return 1; }
  # Count the detailed route's report and those of each routed repair round
  local violations
  violations=$(grep -c "^violation type" "$drc" build/$level/reports/7_eco/*_drc.rpt 2>/dev/null | awk -F: '{ n += $2 } END { print n + 0 }')
  echo "$level: $violations router violations left"
  if grep -q "GRT-0119\|GRT-0118\|unrouted" "$log"; then
    echo "$level: the router reports unrouted nets or overflow"
    grep "GRT-0119\|GRT-0118\|unrouted" "$log" | head -5
    return 1
  fi
  if [ "$violations" -gt 0 ] && ! listed "$level.route_drc"; then
    echo "$level: router violations not listed in signoff/pending"
    return 1
  fi
}

# Function: lock, design, testbench, coverage and mutants at both levels
# These read the RTL and the benches alone, so they run beside the flow.
background port.function signoff_step port_function signoff/urt_port.toml --only lock,design,bench,coverage,mutants
background quad.function signoff_step quad_function signoff/urt_quad.toml --only lock,design,bench,coverage,mutants

# Flow at full size through routing and GDS, both levels
step flow make gds images
step port.route route_step urt_port
step quad.route route_step urt_quad
step port.slack slack_step urt_port
step quad.slack slack_step urt_quad

# Collect the function checks
collect port.function
collect quad.function

# Scan shift through every chain, and the broken chain case
step scan make scan-shift

# The last netlist of each level against the RTL, and the changed gate case
step equivalence make equiv equiv-case

# No control output unknown after reset, on the final netlists
step reset make reset-check-netlist reset-check-case

# Floorplan and scan targets, and the check's own bad case
step floorplan make check
step floorplan.case make check-cases

# The committed bump points against the routed top, and a stale file
step bumps make bumps-current bumps-current-case

# Constraints and taps on the placed layouts
step port.early signoff_step port_early signoff/urt_port.toml --early build/urt_port/4_place.def
step quad.early signoff_step quad_early signoff/urt_quad.toml --early build/urt_quad/4_place.def

# Summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
