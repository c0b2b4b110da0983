#!/bin/sh
# the scan shift simulation must pass the good case in tests/cases/scan_shift and reject every bad one
case=tests/cases/scan_shift
work=${TMPDIR:-/tmp}/scan_shift_cases
log=$work/run.log
mkdir -p $work
failed=0
python=$(python3 -c 'import sys; print(sys.executable)')

# netlist, chain order, PATH, expected status and a line the output must hold
while read -r netlist chains path status message; do
  PATH=$path $python scripts/scan_shift.py scan_case --netlist $case/$netlist --chains $case/$chains --work $work > $log 2>&1
  result=$?
  if [ $result -ne $status ] || ! grep -q "$message" $log; then
    echo "scan_shift on $netlist with $chains exited $result, expected $status with '$message'"
    cat $log
    failed=1
  fi
done <<CASES
netlist.v chains.txt $PATH 0 ^scan_shift: PASS 2 chains
netlist.v chains_swapped.txt $PATH 1 chain 0 flop 1 (u_first.value\[1\]
netlist.v chains_missing.txt $PATH 1 scan_out bits \[1\] have no chain
netlist_broken.v chains.txt $PATH 1 scan_out\[1\] is
netlist.v absent.txt $PATH 2 no chain order
netlist.v chains.txt /nonexistent 2 iverilog is not on the PATH
CASES

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "scan_shift passes the good case and rejects the five bad ones, as expected"
