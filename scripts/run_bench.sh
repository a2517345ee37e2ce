#!/bin/bash
# ==============================================================================
# run_bench.sh
# Builds the testbench and runs the chosen runs
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/bench}
jobs=${JOBS:-3}
period_ns=0.941176
runs=${*:-workload track_gaps edges fullscale capture core_reset axi_reset registers lock_loss backlog idle}

# Build
cd "$root"
mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal --top-module falcon_foe_tb -f tb/bench.f \
    -Mdir "$build/obj" -j "$jobs" > "$build/build.log" 2>&1; then
  echo "testbench build failed, see $build/build.log"
  exit 1
fi

# Runs
failures=0
total=0
for run in $runs; do
  log="$build/$run.log"
  start=$(date +%s%N)
  "$build/obj/Vfalcon_foe_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$(( failures + 1 ))
  fi
  printf '%-11s %-5s %6d ms  %s\n' "$run" "$verdict" "$milliseconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done

printf 'total %d ms, %d failed\n' "$total" "$failures"
[ "$failures" -eq 0 ]
