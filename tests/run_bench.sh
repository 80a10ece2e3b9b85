#!/usr/bin/env bash
# Builds the rop_slice testbench with Verilator and runs every bench run, one result line each.
# Usage: tests/run_bench.sh [RUN_FILTER]   (e.g. tests/run_bench.sh reset)
set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build/logs"

runs=(
  "+test=workload"
  "+test=rate_n2"
  "+test=rate_n3"
  "+test=latency"
  "+test=same_position"
  "+test=reset"
  "+test=drain"
  "+test=hazards"
  "+test=programs"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=state_index +seed=3"
  "+test=write_disable"
)

# packages ahead of the modules that import them
sources=()
for file in rtl/common/*.sv rtl/macros/*.v sim/ICGx1_ASAP7_75t_R.v \
            rtl/blend/*_pkg.sv rtl/blend/*.sv rtl/top/*_pkg.sv rtl/top/*.sv tb/*.sv; do
  [ -f "$file" ] || continue
  case " ${sources[*]-} " in *" $file "*) ;; *) sources+=("$file") ;; esac
done

start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -j 8 --top-module rop_slice_tb \
       --Mdir "$build/obj" -o rop_slice_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  [ -n "${1-}" ] && [[ "$name" != *"$1"* ]] && continue
  log="$build/logs/${name//[=,]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/rop_slice_tb" $run +period_ns=1.111 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)

  verdict=FAIL
  # the simulator's own report lines start with "- "
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ $code -eq 0 ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  fi
  [ $verdict = PASS ] || failed=$((failed + 1))
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-22s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" | sed 's/^/    /'
  fi
done

printf 'runs %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
