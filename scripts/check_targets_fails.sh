#!/bin/sh
# the target check must reject the variants in tests/cases/targets_bad, item by item;
# any further arguments (databases, SPEFs, views) are passed on
case=tests/cases/targets_bad
log=${TMPDIR:-/tmp}/check_targets_bad.log

python3 scripts/check_targets.py --variant erj_lane $case/erj_lane.tcl --variant erj $case/erj.tcl "$@" > $log 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "check_targets exited $status on the bad case, expected 1"
  cat $log
  exit 1
fi

missing=0
while read -r item; do
  if ! grep -q "^FAIL $item " $log; then
    echo "check_targets did not fail $item on the bad case"
    missing=1
  fi
done < $case/expected.txt
if [ $missing -ne 0 ]; then
  cat $log
  exit 1
fi
echo "check_targets rejects the bad case: $(grep -c '^FAIL' $log) items failed, as expected"
