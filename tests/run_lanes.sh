#!/bin/sh
# Lane-count regression of the array benches

# The four-state simulator command comes from FOURSTATE_SIM (set in tools/),
# called as "$FOURSTATE_SIM -f LIST --top TOP", so no tool is named here.

set -u
cd "$(dirname "$0")/.."

build=build/bench/lanes
threads=${THREADS:-4}
mkdir -p "$build"
failed=0
passed_runs=0
failed_runs=0

# sources
rtl_list=$build/rtl.f
{
  echo rtl/twa_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/twa_pkg.sv$'
  ls tb/models/*.v
} > "$rtl_list"
bench_list=$build/bench.f
{
  cat "$rtl_list"
  echo model/twa_model_pkg.sv
  echo tb/twa_bench_pkg.sv
} > "$bench_list"

# check that a run ended with BENCH PASS
judge() {
  name=$1
  log=$2
  status=$3
  last=$(tail -n 20 "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name"
    passed_runs=$((passed_runs + 1))
  else
    echo "FAIL $name (see $log)"
    grep -m 5 'BENCH FAIL' "$log"
    failed=1
    failed_runs=$((failed_runs + 1))
  fi
}

for lanes in 1 3; do
  for top in twa_tile_tb twa_top_tb; do
    dir=$build/${top}_$lanes
    echo "building $top at LANES = $lanes"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-ZERODLY +define+TWA_LANES=$lanes \
        -f "$bench_list" tb/$top.sv --top-module $top -Mdir "$dir" > "$dir.build.log" 2>&1; then
      echo "FAIL build of $top at LANES = $lanes (see $dir.build.log)"
      failed=1
      continue
    fi

    # runs (the groups runs load column groups 5 and 10)
    if [ $top = twa_tile_tb ]; then
      runs="test=groups test=special test=random,seed=3 test=bursts test=reset"
    else
      runs="test=groups test=special test=random,seed=3 test=bursts test=workload,row_batches=6,column_batches=6"
    fi
    for run in $runs; do
      args=$(echo "+$run" | sed 's/,/ +/g')
      log=$dir.$(echo "$run" | tr '=,' '-_').log
      # shellcheck disable=SC2086
      "$dir/V$top" $args > "$log" 2>&1
      judge "$top LANES=$lanes $run" "$log" $?
    done
  done
done

# four-state check of the control outputs
if [ -z "${FOURSTATE_SIM:-}" ]; then
  echo "FAIL four-state check: FOURSTATE_SIM is not set"
  failed=1
else
  log=$build/xcheck.log
  echo "running the four-state check"
  # shellcheck disable=SC2086
  $FOURSTATE_SIM -f "$rtl_list" tb/twa_xcheck_tb.sv --top twa_xcheck_tb > "$log" 2>&1
  judge "twa_xcheck_tb" "$log" $?
fi

echo "$passed_runs passed, $failed_runs failed"
if [ $failed -ne 0 ]; then
  echo "lane regression FAILED"
  exit 1
fi
echo "lane regression passed"
