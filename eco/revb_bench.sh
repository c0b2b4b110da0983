#!/bin/bash
# Runs the testbench through signoff on a copy of the project with both revision B
# changes and the revision B checks of the testbench applied.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/eco/revb
jobs=${SIGNOFF_CORES:-4}

rm -rf "$work"
mkdir -p "$work"
cd "$root"
git ls-files -z | grep -zv '^build/' | xargs -0 cp --parents -t "$work"
cd "$work"
for patch in drop_retire out_of_window bench; do
  patch -s -p1 <"$root/eco/revb_$patch.patch"
done
grep -q 'skip_next = next_valid & next_drop & ~head_drop' rtl/erj_lane_head.sv

signoff run signoff/erj.toml --only design,bench -j "$jobs" --out "$root/build/signoff/erj_revb"
