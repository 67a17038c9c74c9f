#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# every step runs, failed or not
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failures+=("$step")
    result=FAIL
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log" | sed 's/^/    /'
  fi
done

[ ${#failures[@]} -gt 0 ] && echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
