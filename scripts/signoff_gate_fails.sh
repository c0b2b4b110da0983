#!/bin/sh
# the sign-off gate must pass the good case and reject each bad case in tests/cases/signoff_gate,
# item by item; the arguments are the configurations and the project checks, each list as one word
usage="usage: scripts/signoff_gate_fails.sh \"CONFIGURATIONS\" \"CHECKS\""
[ $# -eq 2 ] || { echo "$usage"; exit 2; }
configs=$1
checks=$2
cases=tests/cases/signoff_gate
log=${TMPDIR:-/tmp}/signoff_gate_case.log
failed=0

run_case() {
  python3 scripts/signoff_gate.py --verdicts $cases/$1/verdicts.txt --results $cases/$1/checks.txt \
    --configs $configs --checks $checks > $log 2>&1
  status=$?
}

run_case good
if [ $status -ne 0 ]; then
  echo "signoff_gate exited $status on the good case, expected 0"
  cat $log
  failed=1
else
  echo "signoff_gate passes the good case: $(tail -1 $log)"
fi

for name in not_run missing_check duplicate failing release_failing unparsed no_results; do
  expected_status=1
  [ $name = no_results ] && expected_status=2
  run_case $name
  if [ $status -ne $expected_status ]; then
    echo "signoff_gate exited $status on the $name case, expected $expected_status"
    cat $log
    failed=1
    continue
  fi
  missing=0
  while read -r item; do
    if ! grep -q "^FAIL $item  " $log; then
      echo "signoff_gate did not fail $item on the $name case"
      missing=1
    fi
  done < $cases/$name/expected.txt
  if [ $missing -ne 0 ]; then
    cat $log
    failed=1
    continue
  fi
  echo "signoff_gate rejects the $name case: $(grep -c '^FAIL' $log) items failed, as expected"
done
exit $failed
