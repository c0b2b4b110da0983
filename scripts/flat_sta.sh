#!/bin/sh
usage="usage: scripts/flat_sta.sh SS|FF [--netlist LEVEL FILE] [--spef LEVEL FILE] [--out DIR]
                           [--sdc FILE] [--pending LIST] [--ideal-clocks] [--min-annotated PCT]
                           [--timeout SECONDS]
Times the whole design flat in OpenSTA at one corner: the kit's Liberty of every Vt and
the RAM's, each level's netlist (default build/LEVEL/views/LEVEL.v), the lane's for all
four copies, each level's SPEF (default build/LEVEL/views/LEVEL_CORNER.spef) stitched
into one for the whole design, and constraints/erj.sdc or FILE. Setup must hold at SS,
hold at FF. With --pending LIST, a miss listed there as flat_sta.CORNER.ITEM is open
rather than failed, and a listed item that passes fails. Exit status 1 on a miss, 2 when
the check cannot run."

corner=$1
case "$corner" in
  SS|FF) shift ;;
  -h|--help) echo "$usage"; exit 0 ;;
  *) echo "$usage"; exit 2 ;;
esac

netlist_erj=build/erj/views/erj.v
netlist_erj_intake=build/erj_intake/views/erj_intake.v
netlist_erj_lane=build/erj_lane/views/erj_lane.v
spef_erj=build/erj/views/erj_$corner.spef
spef_erj_intake=build/erj_intake/views/erj_intake_$corner.spef
spef_erj_lane=build/erj_lane/views/erj_lane_$corner.spef
out=build/flat_sta/$corner
sdc=constraints/erj.sdc
pending=
clocks=propagated
min_annotated=99
timeout=3600

while [ $# -gt 0 ]; do
  case "$1 ${2:-}" in
    "--netlist erj"|"--netlist erj_intake"|"--netlist erj_lane")
      [ $# -ge 3 ] || { echo "FAIL read                   --netlist $2 needs a file"; exit 2; }
      eval "netlist_$2=\$3"; shift 3 ;;
    "--spef erj"|"--spef erj_intake"|"--spef erj_lane")
      [ $# -ge 3 ] || { echo "FAIL read                   --spef $2 needs a file"; exit 2; }
      eval "spef_$2=\$3"; shift 3 ;;
    "--out "?*) out=$2; shift 2 ;;
    "--sdc "?*) sdc=$2; shift 2 ;;
    "--pending "?*) pending=$2; shift 2 ;;
    "--min-annotated "?*) min_annotated=$2; shift 2 ;;
    "--timeout "?*) timeout=$2; shift 2 ;;
    "--ideal-clocks "*) clocks=ideal; shift ;;
    *) echo "FAIL read                   unknown argument $1"; exit 2 ;;
  esac
done

for tool in sta timeout; do
  command -v $tool >/dev/null || { echo "FAIL read                   $tool is not on the PATH"; exit 2; }
done
if [ -n "$pending" ] && [ ! -f "$pending" ]; then
  echo "FAIL read                   pending list $pending not found"
  exit 2
fi

mkdir -p "$out"
log=$out/sta.log
export FLAT_STA_CORNER=$corner FLAT_STA_OUT=$out FLAT_STA_PENDING=$pending FLAT_STA_CLOCKS=$clocks
export FLAT_STA_MIN_ANNOTATED=$min_annotated FLAT_STA_SDC=$sdc
export FLAT_STA_NETLISTS="erj $netlist_erj erj_intake $netlist_erj_intake erj_lane $netlist_erj_lane"
export FLAT_STA_SPEF=$out/erj_flat.spef
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
start=$(date +%s)

# read_spef -path keeps a net that crosses a partition pin to the parasitics of one
# level, or none, so the levels' SPEFs are stitched into one before timing
for spef in "$spef_erj" "$spef_erj_intake" "$spef_erj_lane"; do
  [ -f "$spef" ] || { echo "FAIL read                   no SPEF $spef"; exit 2; }
done
rm -f "$FLAT_STA_SPEF"
timeout "$timeout" python3 scripts/flat_sta_stitch.py "$spef_erj" u_intake="$spef_erj_intake" \
  u_lane0="$spef_erj_lane" u_lane1="$spef_erj_lane" u_lane2="$spef_erj_lane" u_lane3="$spef_erj_lane" \
  "$FLAT_STA_SPEF" > "$out/stitch.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$FLAT_STA_SPEF" ]; then
  echo "FAIL read                   the SPEFs could not be stitched (exit $status): $(head -1 "$out/stitch.log")"
  exit 2
fi
timeout "$timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_sta.tcl > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# the verdict counts only from a run that reached its summary line
summary=$(grep "^flat_sta $corner: " "$log")
grep -E "^(PASS|OPEN|FAIL|N/A ) |^note: " "$log"
if [ $status -eq 124 ]; then
  echo "FAIL read                   sta timed out after $timeout s, see $log"
  exit 2
fi
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "FAIL read                   sta exited $status without a verdict: $(grep -m1 -iE '^error|Error:' "$log")"
  echo "see $log"
  exit 2
fi
# a cell that links as a black box breaks its paths; only the physical cells may
unknown=$(grep -o "module [A-Za-z0-9_]* not found" "$log" | cut -d' ' -f2 | grep -vE '^(TAPCELL|FILLER|DECAP)' | sort -u)
if [ -n "$unknown" ]; then
  echo "FAIL read                   cells without a timing view: $(echo $unknown | cut -c1-200)"
  exit 2
fi
echo "$summary in $seconds s; paths in $out"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
