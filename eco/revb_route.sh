#!/bin/sh
# usage: eco/revb_route.sh FOLDER SOURCE_DEF OPENROAD...
# The scratch route of FOLDER's routed nets, its splice into SOURCE_DEF's wiring and its check,
# again with obstructions where the check found violations of routed nets, at most
# REVB_ROUTE_PASSES (5) times.
set -e
folder=$1
source_def=$2
shift 2
rm -f $folder/revb_blockages.txt
pass=1
while :; do
  echo "revb route: pass $pass"
  "$@" eco/revb_route.tcl
  python3 eco/revb_splice.py $folder/revb_base.def $folder/revb_route.def $folder/revb_routed.txt $source_def \
    $folder/6_final.def $folder/revb_kept.txt $folder/revb_landings.txt
  "$@" eco/revb_check.tcl
  if [ ! -s $folder/revb_check.txt ] || [ $pass -ge "${REVB_ROUTE_PASSES:-5}" ]; then
    break
  fi
  cat $folder/revb_check.txt >> $folder/revb_blockages.txt
  pass=$((pass + 1))
done
