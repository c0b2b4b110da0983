set build_dir build/$::env(LEVEL)

# the routed database as the router left it, patches included; no timing or
# routing command runs here, so nothing follows the swaps
read_db $build_dir/$::env(ECO_SOURCE).odb
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set channel [open $build_dir/eco_swaps.txt]
while {[gets $channel line] >= 0} {
  # instance names keep their escapes, so the line is split at its last space
  set name [string range $line 0 [expr {[string last " " $line] - 1}]]
  set master_name [string range $line [expr {[string last " " $line] + 1}] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "eco: $swapped swaps applied to the routed database"

global_connect
write_db $build_dir/5_2_route_eco.odb
