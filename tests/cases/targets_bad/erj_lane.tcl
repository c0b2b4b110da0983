# every standard cell becomes its SLVT twin
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base]} {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $twin
    }
  }
}

# 30,000 more cells in every lane
set inverter [$db findMaster INVx1_ASAP7_75t_SL]
for {set index 0} {$index < 30000} {incr index} {
  odb::dbInst_create $block $inverter extra_$index
}

# a setup margin that no path through the head tracker keeps
set_clock_uncertainty -setup 1000 [get_clocks clk]
