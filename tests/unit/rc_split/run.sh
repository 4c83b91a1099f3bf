#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Extraction split check on hand-made SPEF and DEF
# ----------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../../.." && pwd)
check="$root/checks/rc_split.py"
cases="$root/tests/cases/rc_split"

# case, expected verdict, text expected in the verdict line
failed=0
while read -r name expected reason; do
  for python in python3 ${PYTHON_EXE:+"$PYTHON_EXE"}; do
    output=$("$python" "$check" "$cases/$name/block.spef" "$cases/$name/block.def")
    status=$?
    echo "$output" | sed 's/^/    /'
    last=$(echo "$output" | tail -n 1)
    want_status=0
    [ "$expected" = FAIL ] && want_status=1
    if [ "${last%%  *}" = "$expected" ] && [ "$status" -eq "$want_status" ] && echo "$last" | grep -qF -- "$reason"; then
      echo "PASS $name $python gave $expected"
    else
      echo "FAIL $name $python expected $expected with '$reason', got status $status"
      failed=1
    fi
  done
done <<CASES
no_split     PASS  no net split
stacked_via  PASS  routing of each in one piece
via_removed  FAIL  routing not in one piece: spare_low
net_missing  FAIL  not in the DEF: spare_low
CASES
exit $failed
