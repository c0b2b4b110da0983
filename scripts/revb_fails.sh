#!/bin/sh
# Revision B's stage must stop on a gate limit that its changes exceed and on a database without
# free spare gates, its splice must refuse an edited DEF in which a held net's wiring moved, and its
# M1 check must refuse a VIA12 that lands off its pin. The first two start from the lane's final
# database, the last two from revision B's own files.
source_db=${1:-build/erj_lane/6_final.odb}
revb=${2:-build/erj_lane_revb}
work=build/revb_cases
mkdir -p $work/out/reports
failed=0
for file in "$source_db" $revb/revb_base.def $revb/revb_route.def $revb/revb_routed.txt $revb/revb_kept.txt $revb/6_final.def; do
  if [ ! -f "$file" ]; then
    echo "revb_fails: no $file"
    exit 2
  fi
done
export LEVEL=erj_lane TMPDIR=${TMPDIR:-/tmp} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} SDC_DIR=${SDC_DIR:-constraints}
threads=${NUM_THREADS:-4}

# a copy of the database without spare gates, whose spare flops stay in their chains; tie
# nets and landings are dont_touch
cat > $work/remove_gates.tcl <<SCRIPT
source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/erj_lane/setup.tcl
foreach lef [concat [platform_lefs] \$extra_lefs] {
  read_lef \$lef
}
read_db $source_db
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_* [\$net getName]]} {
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
  echo "revb_fails: could not write the database without spare gates"
  tail -5 $work/remove_gates.log
  exit 2
fi

# database, gate limit, and a line the log must hold
while read -r database limit message; do
  log=$work/$(basename $database .odb)_$limit.log
  REVB_SOURCE=$database REVB_OUT=$work/out REVB_GATE_LIMIT=$limit \
    openroad -no_init -exit -threads $threads eco/revb_edit.tcl > $log 2>&1
  result=$?
  if [ $result -eq 0 ] || ! grep -q "$message" $log; then
    echo "revb_edit on $database with a limit of $limit exited $result, expected a failure with '$message'"
    tail -20 $log
    failed=1
  else
    echo "revb_edit rejects $database with a limit of $limit: $(grep -m 1 "$message" $log)"
  fi
done <<CASES
$source_db 1 needs [0-9]* spare cells, limit 1
$work/no_spare_gates.odb 30 no free spare
CASES

# the first wired net that the change does not touch moves by one unit in the edits
held=$(awk '/^NETS /{nets=1; next} nets && /^    - / {name=$2} nets && /ROUTED/ {print name; exit}' $revb/revb_base.def)
if grep -qx "$held" $revb/revb_routed.txt; then
  echo "revb_fails: $held is a changed net"
  exit 2
fi
awk -v net="$held" '
  /^    - / {current=$2}
  current == net && !moved && match($0, /ROUTED [A-Z0-9]+ \( /) {
    head = substr($0, 1, RSTART + RLENGTH - 1)
    rest = substr($0, RSTART + RLENGTH)
    split(rest, parts, " ")
    sub(/^[0-9]+/, parts[1] + 1, rest)
    $0 = head rest
    moved = 1
  }
  {print}' $revb/revb_base.def > $work/moved_wire.def
python3 eco/revb_splice.py $work/moved_wire.def $revb/revb_route.def $revb/revb_routed.txt \
  build/erj_lane/6_final.def $work/moved_wire_spliced.def $revb/revb_kept.txt > $work/moved_wire.log 2>&1
result=$?
if [ $result -ne 1 ] || ! grep -q "FAIL net $held changed" $work/moved_wire.log; then
  echo "revb_splice exited $result on a moved wire of $held, expected 1 with 'FAIL net $held changed'"
  cat $work/moved_wire.log
  failed=1
else
  echo "revb_splice rejects a moved wire: $(grep -m 1 FAIL $work/moved_wire.log)"
fi

# a new VIA12 of a changed net put 1 um east of a landing that the M1 check accepted
ln -sf "$(cd $revb && pwd)/6_final.def" $work/off_pin.def
awk '$1 == "new" {print "new", $2 + 1000, $3, $4; exit}' $revb/6_final.def.m1 > $work/off_pin.def.m1
cp $revb/revb_routed.txt $work/out/
REVB_OUT=$work/out REVB_DEF=$work/off_pin.def openroad -no_init -exit -threads $threads eco/revb_database.tcl \
  > $work/off_pin.log 2>&1
result=$?
if [ $result -eq 0 ] || ! grep -q "VIA12 change the M1 mask" $work/off_pin.log; then
  echo "revb_database exited $result on a VIA12 off its pin, expected a failure with 'VIA12 change the M1 mask'"
  tail -20 $work/off_pin.log
  failed=1
else
  echo "revb_database rejects a VIA12 off its pin: $(grep -m 1 "lies outside" $work/off_pin.log)"
fi
exit $failed
