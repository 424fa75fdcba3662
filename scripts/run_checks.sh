#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : runs make targets and counts the results
# ============================================================================

# Usage: run_checks.sh [--beside "TARGET ..."] TARGET ...
#
# The targets after the options run one after another. Those that --beside
# names start first, each in the background, and run beside that sequence;
# they must not share a build folder with it. Every target runs even after a
# failure, its log goes to build/checks/TARGET.log, and the exit status is
# that of the worst target.

set -u

log_dir=build/checks
mkdir -p "$log_dir"

beside=""
if [ "${1:-}" = "--beside" ]; then
  beside=$2
  shift 2
fi

passed=0
failed=0
failed_names=""

# report TARGET STATUS ELAPSED
report() {
  local target=$1 status=$2 elapsed=$3 log="$log_dir/$1.log"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
  printf '%-4s %-28s %6d s  %s\n' "$status" "$target" "$elapsed" "$log"
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/     | /'
  fi
}

# run TARGET: runs one target and writes its status and time beside its log
run() {
  local target=$1 log="$log_dir/$1.log" start status
  start=$(date +%s)
  if make --no-print-directory "$target" >"$log" 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  echo "$status $(( $(date +%s) - start ))" > "$log_dir/$target.status"
}

pids=""
for target in $beside; do
  rm -f "$log_dir/$target.status"
  run "$target" &
  pids="$pids $!"
done

for target in "$@"; do
  run "$target"
  read -r status elapsed < "$log_dir/$target.status"
  report "$target" "$status" "$elapsed"
done

# A background target that left no status failed
for pid in $pids; do
  wait "$pid"
done
for target in $beside; do
  if [ -r "$log_dir/$target.status" ]; then
    read -r status elapsed < "$log_dir/$target.status"
  else
    status=FAIL
    elapsed=0
  fi
  report "$target" "$status" "$elapsed"
done

if [ "$failed" -gt 0 ]; then
  echo "failed:$failed_names"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
