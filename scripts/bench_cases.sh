#!/bin/bash
# Bad designs that the testbench must refuse
#
# Each case edits one RTL file in a copy of rtl/, builds the testbench on it as
# the sign-off command builds it, and runs the one run that must fail, with
# the run's own plusargs where it has any. A failed check of the testbench or
# a failed assertion of the RTL refuses the case.
set -u
cd "$(dirname "$0")/.."

work=${BUILD:-build}/bench_cases
cases=(
  "bench_gem_lookup.sed gem_table.sv hec"
  "bench_discard_group.sed context_file.sv delineation"
  "bench_hist_queue.sed gem_histogram.sv hec"
  "bench_queue_depth.sed urt_pkg.sv open_reserve"
  "bench_lane_pin_reset.sed rx_fifo.sv lane_dead +verilator+rand+reset+1"
  "bench_row_fetch.sed frag_buffer.sv workload"
  "bench_row_hold.sed frag_buffer.sv workload"
  "bench_walk_held.sed frag_buffer.sv walk_boundary"
  "bench_wipe_copy.sed flow_sketch.sv sketch"
  "bench_spine_skid.sed spine_regs.sv workload"
)
failed=0

for entry in "${cases[@]}"; do
  set -- $entry
  echo "case tests/cases/$1 on rtl/$2, run $3, which must fail ..."
  rm -rf "$work" && mkdir -p "$work" && cp -r rtl "$work/rtl"
  sed -i -f "tests/cases/$1" "$work/rtl/$2"

  # Make sure the edit took
  if cmp -s "rtl/$2" "$work/rtl/$2"; then
    echo "FAIL: the case changed nothing in rtl/$2"
    failed=$((failed + 1))
    continue
  fi

  # Build and run
  rtl="$work/rtl/urt_pkg.sv $(ls $work/rtl/wrap/*.sv) $(ls $work/rtl/*.sv | grep -v urt_pkg.sv)"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module urt_quad_tb --Mdir "$work/obj" -o bench \
      $rtl models/*.v tb/urt_ref_pkg.sv tb/urt_quad_tb.sv > "$work/build.log" 2>&1; then
    echo "FAIL: the testbench did not build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi
  log=${BUILD:-build}/bench_case_${1%.sed}.log
  "$work/obj/bench" +verilator+seed+1 +test=$3 +period_ns=0.709 "${@:4}" > "$log" 2>&1

  # Judge the run
  if grep -q "^BENCH PASS" "$log"; then
    echo "FAIL: the testbench passed a bad design, see $log"
    failed=$((failed + 1))
  elif grep -a -m1 -E "BENCH FAIL|Assertion failed" "$log"; then
    echo "refused as expected"
  else
    echo "FAIL: the run gave no verdict, see $log"
    failed=$((failed + 1))
  fi
done

echo "bench cases: $failed of ${#cases[@]} not refused"
[ "$failed" -eq 0 ]
