#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : runs make targets in order and counts the results
# ============================================================================

# Each argument is a make target. Every target runs even after a failure, its
# log goes to build/checks/TARGET.log, and the exit status is that of the
# worst target.

set -u

log_dir=build/checks
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=""

for target in "$@"; do
  log="$log_dir/$target.log"
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
  elapsed=$(( $(date +%s) - start ))
  printf '%-4s %-28s %6d s  %s\n' "$status" "$target" "$elapsed" "$log"
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/     | /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed:$failed_names"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
