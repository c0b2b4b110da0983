# writes a level's die width and height in um to build/LEVEL/outline.txt, so
# that a level which needs only another's outline reruns only when it changes
set build_dir build/$::env(LEVEL)
set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/2_floorplan.odb
set block [[$db getChip] getBlock]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set channel [open $build_dir/outline.txt w]
puts $channel [format "%.4f %.4f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
close $channel
