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
declare -A background_pids
background() {
  local name=$1
  shift
  mkdir -p build/ci
  rm -f build/ci/$name.status
  echo "=== $name: started in the background: $*"
  (
    start=$(date +%s)
    if "$@" > build/ci/$name.out 2>&1; then
      echo "pass $(( $(date +%s) - start ))" > build/ci/$name.status
    else
      echo "FAIL $(( $(date +%s) - start ))" > build/ci/$name.status
    fi
  ) &
  background_pids[$name]=$!
}

# Wait for a background step and count it
# A step that left no status (killed, or never started) counts as failed.
collect() {
  local name=$1
  [ -n "${background_pids[$name]:-}" ] && wait "${background_pids[$name]}"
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
# The second argument is the number of cores that the run may use.
signoff_step() {
  local log=build/ci/$1.log
  local out=build/ci/$1
  local cores=$2
  shift 2
  mkdir -p build/ci
  signoff run "$@" -j "$cores" --out "$out" > "$log" 2>&1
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
# These read the RTL and the benches alone, so they run beside the flow. The
# top's mutants take the longest of all steps, so that run gets the most cores.
background port.function signoff_step port_function 3 signoff/urt_port.toml --only lock,design,bench,coverage,mutants
background quad.function signoff_step quad_function 8 signoff/urt_quad.toml --only lock,design,bench,coverage,mutants

# Place the partition, and judge its placement beside the rest of the flow
step port.place make urt_port.place
background port.early signoff_step port_early 2 signoff/urt_port.toml --early build/urt_port/4_place.def

# Finish the partition and place the top
# The partition's netlist is then final, so its equivalence runs beside the
# top's flow.
step quad.place make -j 2 urt_quad.place
background quad.early signoff_step quad_early 2 signoff/urt_quad.toml --early build/urt_quad/4_place.def
background port.equivalence make equiv.urt_port equiv-case THREADS=4

# Finish the flow at full size through routing and GDS, both levels
step flow make -j 2 gds images
step port.route route_step urt_port
step quad.route route_step urt_quad
step port.slack slack_step urt_port
step quad.slack slack_step urt_quad

# Prove the top's last netlist against the RTL
step quad.equivalence make equiv.urt_quad

# Scan shift through every chain, and the broken chain case
step scan make scan-shift

# No control output unknown after reset, on the final netlists
step reset make reset-check-netlist reset-check-case

# Floorplan and scan targets, and the check's own bad case
step floorplan make check
step floorplan.case make check-cases

# The committed bump points against the routed top, and a stale file
step bumps make bumps-current bumps-current-case

# Collect the background steps
collect port.early
collect quad.early
collect port.equivalence
collect port.function
collect quad.function

# Summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
