#!/bin/sh
# Writes revision B's top constraints: revision A's file IN without the case analysis that holds
# each lane's spare_out at 0, and the comment above it. Exit status 1 unless exactly one such
# line was there.
[ $# -eq 2 ] || { echo "usage: scripts/revb_top_sdc.sh IN OUT"; exit 2; }
in=$1
out=$2
[ -r "$in" ] || { echo "revb_top_sdc: cannot read $in"; exit 2; }

pattern='^set_case_analysis 0 \[get_pins {u_lane0/spare_out u_lane1/spare_out u_lane2/spare_out u_lane3/spare_out}\]$'
count=$(grep -c "$pattern" "$in")
if [ "$count" -ne 1 ]; then
  echo "revb_top_sdc: $count lines hold the lanes' spare_out at 0 in $in, expected 1"
  exit 1
fi

# the case analysis and the comment lines right above it
awk -v pattern="$pattern" '
  /^#/ { comment = comment $0 "\n"; next }
  $0 ~ pattern { comment = ""; next }
  { printf "%s%s\n", comment, $0; comment = "" }
  END { printf "%s", comment }
' "$in" > "$out.tmp" && mv "$out.tmp" "$out"
if grep -q "spare_out" "$out"; then
  echo "revb_top_sdc: $out still names spare_out"
  exit 1
fi
