#!/bin/sh
# the floorplan check must reject each bad case in tests/cases/floorplan_bad*, item by item
log=${TMPDIR:-/tmp}/check_floorplan_bad.log
failed=0

for case in tests/cases/floorplan_bad tests/cases/floorplan_bad_scan; do
  python3 scripts/check_floorplan.py erj_lane $case/erj_lane.def --settings $case/setup.tcl > $log 2>&1
  status=$?
  if [ $status -ne 1 ]; then
    echo "check_floorplan exited $status on $case, expected 1"
    cat $log
    failed=1
    continue
  fi

  missing=0
  while read -r item; do
    if ! grep -q "^FAIL $item " $log; then
      echo "check_floorplan did not fail $item on $case"
      missing=1
    fi
  done < $case/expected.txt
  if [ $missing -ne 0 ]; then
    cat $log
    failed=1
    continue
  fi
  echo "check_floorplan rejects $case: $(grep -c '^FAIL' $log) items failed, as expected"
done
exit $failed
