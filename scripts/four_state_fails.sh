#!/bin/sh
# the four-state check must reject a flop without reset and a run without reset;
# any --netlist arguments are passed on to both runs
log_dir=${TMPDIR:-/tmp}
failed=0

expect_failure() {
  name=$1
  shift
  log=$log_dir/four_state_$name.log
  python3 scripts/four_state.py --out build/four_state_$name "$@" > $log 2>&1
  status=$?
  if [ $status -ne 1 ]; then
    echo "four_state exited $status on the $name case, expected 1"
    cat $log
    failed=1
    return
  fi
  while read -r output; do
    if ! grep -q "^  unknown $output = " $log; then
      echo "four_state did not report $output on the $name case"
      cat $log
      failed=1
      return
    fi
  done < tests/cases/four_state_$name/expected.txt
  echo "four_state rejects the $name case: $(grep -c '^  unknown ' $log) control outputs unknown, as expected"
}

expect_failure unreset --unreset $(cat tests/cases/four_state_unreset/flop.txt) "$@"
expect_failure skip_reset --skip-reset "$@"
exit $failed
