#!/bin/sh
# the revision B trial must stop on a gate limit that its changes exceed and on a database
# without free spare gates, by default copied from the lane's final one
source_db=${1:-build/erj_lane/6_final.odb}
work=build/revb_cases
mkdir -p $work
failed=0
if [ ! -f "$source_db" ]; then
  echo "revb_trial_fails: no database $source_db"
  exit 2
fi
export LEVEL=erj_lane TMPDIR=${TMPDIR:-/tmp} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} SDC_DIR=${SDC_DIR:-constraints}
threads=${NUM_THREADS:-4}

# a copy of the database without spare gates, whose spare flops stay in their chains
cat > $work/remove_gates.tcl <<SCRIPT
source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/erj_lane/setup.tcl
foreach lef [concat [platform_lefs] \$extra_lefs] {
  read_lef \$lef
}
read_db $source_db
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_low [\$net getName]]} {
    \$net setDoNotTouch 0
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[0-9]+_(nand|nor|ao22|inv|buf)\$} [\$inst getName]]} {
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
    incr removed
  }
}
puts "removed \$removed spare gates"
write_db $work/no_spare_gates.odb
SCRIPT
openroad -no_init -exit -threads $threads $work/remove_gates.tcl > $work/remove_gates.log 2>&1
if ! grep -q "^removed [1-9][0-9]* spare gates" $work/remove_gates.log; then
  echo "revb_trial_fails: could not write the database without spare gates"
  tail -5 $work/remove_gates.log
  exit 2
fi

# database, gate limit, and a line the log must hold
while read -r database limit message; do
  log=$work/$(basename $database .odb)_$limit.log
  REVB_SOURCE=$database REVB_OUT=$work/out REVB_GATE_LIMIT=$limit \
    openroad -no_init -exit -threads $threads eco/revb_trial.tcl > $log 2>&1
  result=$?
  if [ $result -eq 0 ] || ! grep -q "$message" $log; then
    echo "revb_trial on $database with a limit of $limit exited $result, expected a failure with '$message'"
    tail -20 $log
    failed=1
  else
    echo "revb_trial rejects $database with a limit of $limit: $(grep -m 1 "$message" $log)"
  fi
done <<CASES
$source_db 1 needs [0-9]* spare cells, limit 1
$work/no_spare_gates.odb 30 no free spare
CASES
exit $failed
