#!/bin/bash
# Synthesize the lane and the top of revision A and of each revision B change with the
# project's own synthesis, in copies under build/eco, and print the cells each change adds.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/eco/count
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
variants="a drop_retire out_of_window"
levels="erj_lane erj"

# copies, a is revision A and the others carry one patch each
rm -rf "$work"
for variant in $variants; do
  mkdir -p "$work/$variant"
  cp -r "$root/rtl" "$root/flow" "$work/$variant/"
done
(cd "$work/drop_retire" && patch -s -p1 <"$root/eco/revb_drop_retire.patch")
(cd "$work/out_of_window" && patch -s -p1 <"$root/eco/revb_out_of_window.patch")

# setup.tcl puts the build folder at build/LEVEL below the current folder, so each synthesis
# runs inside its own copy. The copy of synth.tcl also writes the statistics of the generic
# gates before technology mapping, because abc maps the whole level anew for any change and
# its total moves by more than a small change adds.
for variant in $variants; do
  sed -e 's#^techmap -map $platform_dir/yoSys/cells_latch_L.v$#&\ntee -o $build_dir/reports/synth_generic_stat.txt stat#' \
    "$root/flow/synth.tcl" >"$work/$variant/flow/synth.tcl"
  grep -q synth_generic_stat "$work/$variant/flow/synth.tcl"
done

synthesize() {
  local variant=$1
  local level=$2
  local rtl_files
  cd "$work/$variant"
  rtl_files="rtl/erj_pkg.sv $(ls rtl/*.sv | grep -v erj_pkg | tr '\n' ' ')"
  LEVEL=$level RTL_FILES="$rtl_files" yosys -q -c flow/synth.tcl >"$work/$variant-$level.log" 2>&1
}

collect() {
  for pid in $pids; do
    wait "$pid" || { echo "synthesis failed, see the logs in $work" >&2; exit 1; }
  done
  pids=""
}

# two at a time
pids=""
for level in $levels; do
  for variant in $variants; do
    synthesize "$variant" "$level" &
    pids="$pids $!"
    if [ "$(echo $pids | wc -w)" -ge 2 ]; then
      collect
    fi
  done
done
collect

report() {
  local file=$work/$1/build/$2/reports/$3
  test -s "$file" || { echo "no statistics in $file" >&2; exit 1; }
  echo "$file"
}

cells() {
  awk '$3 == "cells" { print $1; exit }' "$(report "$1" "$2" synth_stat.txt)"
}

flops() {
  awk '$3 ~ /^(DFF|SDF)/ { sum += $1 } END { print sum + 0 }' "$(report "$1" "$2" synth_stat.txt)"
}

# generic gates and flops before technology mapping
generic() {
  awk '$NF ~ /^\$_/ { print $NF, $1 }' "$(report "$1" "$2" synth_generic_stat.txt)" | sort
}

echo
echo "mapped cells, as the flow builds them"
printf '%-14s %-9s %8s %8s %6s %6s\n' change level A B added flops
for level in $levels; do
  for variant in drop_retire out_of_window; do
    printf '%-14s %-9s %8d %8d %+6d %+6d\n' "$variant" "$level" "$(cells a "$level")" "$(cells "$variant" "$level")" \
      $(($(cells "$variant" "$level") - $(cells a "$level"))) $(($(flops "$variant" "$level") - $(flops a "$level")))
  done
done

echo
echo "generic gates before technology mapping, types that differ"
printf '%-14s %-9s %-16s %6s %6s %6s\n' change level type A B added
for level in $levels; do
  for variant in drop_retire out_of_window; do
    join -a1 -a2 -e 0 -o 0,1.2,2.2 <(generic a "$level") <(generic "$variant" "$level") |
      awk -v change="$variant" -v level="$level" '
        $2 != $3 { printf "%-14s %-9s %-16s %6d %6d %+6d\n", change, level, $1, $2, $3, $3 - $2; total += $3 - $2 }
        END { printf "%-14s %-9s %-16s %6s %6s %+6d\n", change, level, "total", "", "", total }'
  done
done
