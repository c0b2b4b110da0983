set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $design"
}

proc connect_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin_name"
  }
  $iterm connect $net
}

# flops to swap, in name order so that tie groups follow register names
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set flops [lsort -dictionary -index 0 $flops]

# scan inputs stay tied low until the chains are stitched; one tie cell
# serves a group of flops so that no tie net spans the block
set group_size 16
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set swapped 0
foreach entry $flops {
  lassign $entry name inst
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }

  if {$swapped % $group_size == 0} {
    set tie_net [odb::dbNet_create $block scan_tie_low_[expr {$swapped / $group_size}]]
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$swapped / $group_size}]]
    connect_pin $tie L $tie_net
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      connect_pin $scan_flop $pin $net
    }
  }
  connect_pin $scan_flop SE $scan_enable
  connect_pin $scan_flop SI $tie_net
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, [expr {($swapped + $group_size - 1) / $group_size}] tie cells"
