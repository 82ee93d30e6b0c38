#!/bin/bash
# Runs each project test as a make target and prints one line per test.
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/tests

passed=0
failed=0
failures=""

for target in "$@"; do
  log=build/tests/$target.log
  start=$(date +%s)
  if make --no-print-directory "$target" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $target"
  fi
  printf '%-4s  %-26s %5d s  %s\n' "$result" "$target" $(( $(date +%s) - start )) "$log"
  if [ "$result" = FAIL ]; then
    tail -25 "$log" | sed 's/^/      /'
  fi
done

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
