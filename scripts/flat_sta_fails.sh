#!/bin/sh
# the flat timing must reject the hand-made case in tests/cases/flat_sta_bad: a lane SPEF
# without the nets between its flops, a period too short and a hold margin too large
case=tests/cases/flat_sta_bad
log_dir=${TMPDIR:-/tmp}
failed=0

run_case() {
  corner=$1
  name=$2
  shift 2
  log=$log_dir/flat_sta_$name.log
  sh scripts/flat_sta.sh $corner --out build/flat_sta_$name --sdc $case/erj.sdc \
    --netlist erj $case/erj.v --netlist erj_intake $case/erj_intake.v --netlist erj_lane $case/erj_lane.v \
    --spef erj_intake $case/erj_intake.spef --spef erj_lane $case/erj_lane.spef "$@" > $log 2>&1
  status=$?
}

expect() {
  if ! grep -q "$1" $log; then
    echo "flat_sta: no '$1' in the $name case"
    cat $log
    failed=1
  fi
}

for corner in SS FF; do
  name=bad_$corner
  run_case $corner $name --spef erj $case/erj.spef
  if [ $status -ne 1 ]; then
    echo "flat_sta exited $status on the $name case, expected 1"
    cat $log
    failed=1
    continue
  fi
  while read -r item; do
    expect "^FAIL $item "
  done < $case/expected_$corner.txt
  echo "flat_sta rejects the $name case: $(grep -c '^FAIL' $log) items failed, as expected"
done

name=pending
run_case SS $name --spef erj $case/erj.spef --pending $case/pending.txt
expect "^OPEN setup "
expect "^FAIL annotation_erj .*remove the row"
[ $status -eq 1 ] || { echo "flat_sta exited $status on the $name case, expected 1"; failed=1; }
echo "flat_sta keeps a listed miss open and fails a listed item that passes"

name=missing_spef
run_case SS $name --spef erj $case/no_such.spef
expect "^FAIL read .*no_such.spef"
[ $status -eq 2 ] || { echo "flat_sta exited $status without a SPEF, expected 2"; cat $log; failed=1; }
echo "flat_sta cannot run without a SPEF and says so"
name=unknown_cell
log=$log_dir/flat_sta_$name.log
sh scripts/flat_sta.sh SS --out build/flat_sta_$name --sdc $case/erj.sdc \
  --netlist erj $case/erj.v --netlist erj_intake $case/erj_intake.v --netlist erj_lane $case/erj_lane_unknown_cell.v \
  --spef erj $case/erj.spef --spef erj_intake $case/erj_intake.spef --spef erj_lane $case/erj_lane.spef > $log 2>&1
status=$?
expect "^FAIL read .*INVx1_NO_SUCH_KIT"
[ $status -eq 2 ] || { echo "flat_sta exited $status on a cell without a view, expected 2"; cat $log; failed=1; }
echo "flat_sta cannot run with a cell that has no timing view and says so"
name=garbled_spef
run_case SS $name --spef erj $case/erj.spef --spef erj_lane $case/erj_lane_garbled.spef
expect "^FAIL read .*unparsed line"
[ $status -eq 2 ] || { echo "flat_sta exited $status on an unreadable SPEF, expected 2"; cat $log; failed=1; }
echo "flat_sta cannot run on a SPEF line it does not understand and says so"
exit $failed
