source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl

# figures for scripts/check_targets.py, one line each
proc figure {args} {
  puts "figure [join $args]"
}

read_stage $::env(DATABASE)
if {$::env(VARIANT) ne ""} {
  source $::env(VARIANT)
}
set block [ord::get_db_block]

# standard cells, without taps, fillers and decaps
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    error "cell $name of [$inst getName] is no kit standard cell"
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
figure cells $cells
figure slvt $slvt
figure physical $physical

# parasitics: the level's SPEF once it is routed, else the placement estimate
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  figure parasitics spef
} else {
  estimate_parasitics -placement
  figure parasitics placement
}

# a built tree leaves no register or partition clock pin on the clk port's own net
set direct 0
foreach pin [get_pins -quiet -of_objects [get_nets clk]] {
  set reference [get_property [$pin instance] ref_name]
  if {[get_property $pin is_register_clock] || $reference in {erj_lane erj_intake}} {
    incr direct
  }
}
figure direct_sinks $direct
if {$direct == 0} {
  set_propagated_clock [all_clocks]
}

proc arrival_ps {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [format %.1f [expr {[$path arrival] * 1e12}]]
}

# head-advance loop: the worst path from each flop that go and advance are made of
if {$design eq "erj_lane"} {
  foreach register {u_head.head_valid u_head.head_drop u_head.word_last u_head.word_header u_head.word_need_cell
                    u_head.word_needs_arrived_cell u_head.cells_positive u_head.cells_nonnegative
                    u_credit.credit_ok u_splicer.parked u_head.next_valid {u_head.next_descriptor[24]}} {
    set flops [get_cells -quiet "$register\$*"]
    if {[llength $flops] != 1} {
      error "[llength $flops] flops for $register"
    }
    set paths [find_timing_paths -from $flops -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no path from $register"
    }
    set path [lindex $paths 0]
    figure loop $register [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
  }
}

# clock at the partitions' pins and at the top's own registers; without a tree the
# figures are only there to show that they can be taken
if {$design eq "erj"} {
  set_propagated_clock [all_clocks]
  worst_slack -max
  foreach instance {u_intake u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin [get_pins $instance/clk]
    figure clock_pin $instance [get_property [get_cells $instance] ref_name] [arrival_ps $pin min] [arrival_ps $pin max]
  }
  set count 0
  set sum 0.0
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [$pin instance] ref_name] in {erj_lane erj_intake}} {
      continue
    }
    set sum [expr {$sum + ([arrival_ps $pin min] + [arrival_ps $pin max]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register on clk at the top"
  }
  figure clock_registers $count [format %.1f [expr {$sum / $count}]]
}
puts "check_targets done"
