#!/bin/sh
# the floorplan check must reject the bad case in tests/cases/floorplan_bad, item by item
case=tests/cases/floorplan_bad
log=${TMPDIR:-/tmp}/check_floorplan_bad.log

python3 scripts/check_floorplan.py erj_lane $case/erj_lane.def --settings $case/setup.tcl > $log 2>&1
status=$?
if [ $status -ne 1 ]; then
  echo "check_floorplan exited $status on the bad case, expected 1"
  cat $log
  exit 1
fi

missing=0
while read -r item; do
  if ! grep -q "^FAIL $item " $log; then
    echo "check_floorplan did not fail $item on the bad case"
    missing=1
  fi
done < $case/expected.txt
if [ $missing -ne 0 ]; then
  cat $log
  exit 1
fi
echo "check_floorplan rejects the bad case: $(grep -c '^FAIL' $log) items failed, as expected"
