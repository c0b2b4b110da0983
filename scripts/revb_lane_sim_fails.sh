#!/bin/sh
# the lane simulation must reject the revision A netlist, whose long step still waits on
# skip_select and whose spare_out stays low, and the changed netlist with spare_in cut from the
# flag's clear, which never clears the flag. Revision A's first differences are on spare_out once
# header_ahead sets the flag in the first cycles, or on head_tag
netlist=${1:-build/erj_lane_revb/6_final.v}
revision_a=${2:-build/erj_lane_revb/6_final_revision_a.v}
work=build/revb_lane_sim_cases
mkdir -p $work
failed=0
if [ ! -f "$netlist" ] || [ ! -f "$revision_a" ]; then
  echo "revb_lane_sim_fails: no netlist $netlist or $revision_a"
  exit 2
fi

if [ "$(grep -c '\.A(spare_in)' $netlist)" -ne 1 ]; then
  echo "revb_lane_sim_fails: $netlist does not feed spare_in to exactly one buffer"
  exit 2
fi
sed 's/\.A(spare_in)/.A(revb_outside_flag_n)/' $netlist > $work/no_clear.v

# netlist, and a line the output must hold
while read -r case message; do
  log=$work/$(basename $case .v).log
  python3 scripts/revb_lane_sim.py $case --out $work/$(basename $case .v) > $log 2>&1
  result=$?
  if [ $result -ne 1 ] || ! grep -q "$message" $log; then
    echo "revb_lane_sim exited $result on $case, expected 1 with '$message'"
    cat $log
    failed=1
  else
    echo "revb_lane_sim rejects $case: $(grep -m 1 "$message" $log)"
  fi
done <<CASES
$revision_a ^revb_lane: cycle [0-9]* \\(head_tag\\|spare_out\\) rtl
$work/no_clear.v ^revb_lane: cycle [0-9]* spare_out rtl
CASES
exit $failed
