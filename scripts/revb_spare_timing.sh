#!/bin/sh
usage="usage: scripts/revb_spare_timing.sh [--netlist LEVEL FILE] [--sdc FILE] [--out DIR]
Times each lane's spare_out into the top's status snapshot, and each intake output into the
lane's header_ahead and on to the lane's flag, in OpenSTA at SS on the synthesized netlists
(default build/erj/1_synth.v, build/erj_intake/1_synth.v and revision B's lane,
build/erj_lane_revb/1_synth.v) with revision B's constraints (build/erj_revb/views/erj_func.sdc)
or each --sdc FILE in turn. Every lane needs setup and hold paths through both pins, ending at
the snapshot and at its flag, and none failing. Exit status 1 on a miss, 2 when the check cannot
run."

netlist_erj=build/erj/1_synth.v
netlist_erj_intake=build/erj_intake/1_synth.v
netlist_erj_lane=build/erj_lane_revb/1_synth.v
sdc=
out=build/revb_spare_timing

while [ $# -gt 0 ]; do
  case "$1 ${2:-}" in
    "--netlist erj"|"--netlist erj_intake"|"--netlist erj_lane")
      [ $# -ge 3 ] || { echo "FAIL read   --netlist $2 needs a file"; exit 2; }
      eval "netlist_$2=\$3"; shift 3 ;;
    "--sdc "?*) sdc="${sdc:+$sdc }$2"; shift 2 ;;
    "--out "?*) out=$2; shift 2 ;;
    -h*|--help*) echo "$usage"; exit 0 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
sdc=${sdc:-build/erj_revb/views/erj_func.sdc}

command -v sta >/dev/null || { echo "FAIL read   sta is not on the PATH"; exit 2; }
mkdir -p "$out"
log=$out/sta.log
export SPARE_TIMING_OUT=$out SPARE_TIMING_SDC=$sdc
export SPARE_TIMING_NETLISTS="$netlist_erj_lane $netlist_erj_intake $netlist_erj"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/revb_spare_timing.tcl > "$log" 2>&1
status=$?

# the verdict counts only from a run that reached its summary line
summary=$(grep "^revb_spare_timing: " "$log")
grep -E "^(PASS|FAIL) " "$log"
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL read   sta exited $status without a verdict: $(grep -m1 -iE '^error|Error:' "$log")"
  echo "see $log"
  exit 2
fi
unknown=$(grep -o "module [A-Za-z0-9_]* not found" "$log" | cut -d' ' -f2 | sort -u)
if [ -n "$unknown" ]; then
  echo "FAIL read   modules without a netlist: $(echo $unknown)"
  exit 2
fi
echo "$summary; paths in $out"
case "$summary" in
  *" 0 not") exit 0 ;;
  *) exit 1 ;;
esac
