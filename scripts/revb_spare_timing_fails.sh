#!/bin/sh
# the spare_out timing must reject revision A's constraints, revision A's lane, a clock too fast
# for the path and a missing netlist, and revision B's constraints need revision A's case analysis
log_dir=${TMPDIR:-/tmp}
out=build/revb_spare_timing_cases
failed=0

run_case() {
  name=$1
  expected=$2
  shift 2
  log=$log_dir/revb_spare_timing_$name.log
  sh scripts/revb_spare_timing.sh --out $out/$name "$@" > $log 2>&1
  status=$?
  if [ $status -ne $expected ]; then
    echo "revb_spare_timing exited $status on the $name case, expected $expected"
    cat $log
    failed=1
    return 1
  fi
}

expect() {
  if [ $(grep -c "$1" $log) -ne $2 ]; then
    echo "revb_spare_timing: not $2 lines with '$1' in the $name case"
    cat $log
    failed=1
    return 1
  fi
}

if run_case revision_a_sdc 1 --sdc constraints/erj.sdc; then
  expect "^FAIL lane[0-3] .*set_case_analysis holds it at 0" 4 &&
    echo "revb_spare_timing finds no path through spare_out under revision A's constraints, as expected"
fi

if run_case revision_a_lane 1 --netlist erj_lane build/erj_lane/1_synth.v; then
  expect "^FAIL lane[0-3] .*no setup or hold path" 4 &&
    expect "^FAIL ahead[0-3] .*no setup or hold path" 4 &&
    echo "revb_spare_timing finds no path through revision A's tied spare_out or unread header_ahead, as expected"
fi

# a copy of revision B's functional SDC with clk at 100 ps, which the flag's path cannot meet
mkdir -p $out
revb_sdc=build/erj_revb/views/erj_func.sdc
sed 's/^create_clock -name clk -period 943 /create_clock -name clk -period 100 /' $revb_sdc > $out/erj_fast.sdc
if cmp -s $revb_sdc $out/erj_fast.sdc; then
  echo "revb_spare_timing: no clk period of 943 ps to shorten in $revb_sdc"
  failed=1
elif run_case fast_clock 1 --sdc $out/erj_fast.sdc; then
  expect "^FAIL lane[0-3]  setup -" 4 &&
    echo "revb_spare_timing fails the flag's path with clk at 100 ps, as expected"
fi

# revision B's constraints are written only from a file with exactly one such case analysis
if sh scripts/revb_top_sdc.sh constraints/erj_intake.sdc $out/intake_revb.sdc > $log_dir/revb_top_sdc_intake.log 2>&1; then
  echo "revb_top_sdc passed constraints/erj_intake.sdc, which holds no lane's spare_out"
  failed=1
else
  echo "revb_top_sdc rejects constraints without the lanes' case analysis, as expected"
fi

if run_case missing_netlist 2 --netlist erj_lane $out/no_such.v; then
  expect "^FAIL read .*no netlist" 1 &&
    echo "revb_spare_timing cannot run without a netlist and says so"
fi
exit $failed
