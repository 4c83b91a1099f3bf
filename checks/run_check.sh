#!/bin/bash
# ----------------------------------------------------------------------
# run_check.sh
# Run a check under a time limit
# ----------------------------------------------------------------------

name=$1
log=$2
limit=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# A check passes only with a zero status, a PASS line and no FAIL line
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
if [ "$status" -eq 124 ]; then
  echo "FAIL  $name  timed out after $limit s, see $log"
  exit 1
fi
if [ "$status" -eq 0 ] && [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]; then
  echo "PASS  $name  $passed of $passed checks passed in $seconds s"
  exit 0
fi
if [ "$failed" -gt 0 ]; then
  echo "FAIL  $name  $failed of $(( passed + failed )) checks failed in $seconds s, see $log"
else
  echo "FAIL  $name  ended with status $status, see $log"
fi
exit 1
