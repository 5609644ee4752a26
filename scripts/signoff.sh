#!/bin/bash
# Full sign-off of both levels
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

# Run a step whose miss may stand in signoff/pending under its key
# A miss that the list names is counted as open, not passed.
open_items=()
step_open() {
  local key=$1
  local name=$2
  shift 2
  echo "=== $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($(( $(date +%s) - start )) s)"
  elif grep -q "^$key " signoff/pending; then
    open_items+=("$name ($(grep "^$key " signoff/pending))")
    echo "=== $name: OPEN, listed in signoff/pending ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Run the sign-off command on a level; only PASS and OPEN count
signoff_level() {
  local level=$1
  mkdir -p build/signoff
  signoff run signoff/$level.toml --record > build/signoff/$level.log 2>&1
  local status=$?
  grep -E "^(FAIL|ERROR)|SIGNOFF" build/signoff/$level.log
  [ $status -eq 0 ] && grep -qE "^SIGNOFF (PASS|OPEN)" build/signoff/$level.log
}

# Every level to GDS, the partition first
step flow make gds images

# Hand-off views, timing reports and the capture table of the new layouts
# Three report sessions run side by side at four threads each.
step views make views
step reports make -j3 THREADS=4 reports
step capture make capture-table
step capture.case make capture-table-case

# The sign-off command, one level at a time
step port.signoff signoff_level urt_port
step quad.signoff signoff_level urt_quad
step power make power-classes

# The project's own checks and their bad inputs
step floorplan make check
step floorplan.case make check-cases
step cells make cell-classes
step_open top_cells "cell limit" make cell-limits
step cells.case make cell-classes-cases
step scan make scan-shift
step equivalence make equiv equiv-case
step timing make check-flat check-capture
step_open top_insertion "clock tree" make check-clocks
step timing.cases make check-timing-cases
step "crosstalk bound" make crosstalk crosstalk-case
step_open flow_gap "flow against sign-off" make flow-gap
step flow_gap.case make flow-gap-case
step targets make targets
step targets.cases make targets-cases
step ir make ir-sum
step ir.cases make ir-cases
step bumps make bumps-current
step bumps.case make bumps-current-case
step reset make reset-check reset-check-netlist
step reset.case make reset-check-case
step lane_dead make lane-dead
step lane_dead.case make lane-dead-case

# Summary
for name in "${failures[@]}"; do
  echo "failed: $name"
done
for item in "${open_items[@]}"; do
  echo "open: $item"
done
echo "$passed passed, ${#open_items[@]} open, $failed failed"
[ "$failed" -eq 0 ]
