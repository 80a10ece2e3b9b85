#!/usr/bin/env bash
# Runs every CI step, even after a failure, and closes with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "model:python3 -m pytest -q model/tests tests/floorplan tests/checks/test_handoff_clocks.py"
  "bench:make bench"
  "unit-mask:make unit-mask"
  "early:make early"
  "place:make ci-place"
  "equiv:make ci-equiv"
  "floorplan:make checks"
  "compact:make ci-compact"
)

passed=0
failed=0
failures=()
for step in "${steps[@]}"; do
  name=${step%%:*}
  command=${step#*:}
  start=$SECONDS
  if bash -c "$command" > "build/ci/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-10s %s  %4d s  %s\n' "$name" "$result" $((SECONDS - start)) "$command"
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
