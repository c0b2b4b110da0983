source flow/lib/platform.tcl
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/backend.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/$::env(LEVEL)/clock.tcl
set_thread_count $::env(NUM_THREADS)

set source_db [expr {[info exists ::env(REVB_SOURCE)] ? $::env(REVB_SOURCE) : "$build_dir/6_final.odb"}]
set out_dir [expr {[info exists ::env(REVB_OUT)] ? $::env(REVB_OUT) : "build/erj_lane_revb"}]
set gate_limit [expr {[info exists ::env(REVB_GATE_LIMIT)] ? $::env(REVB_GATE_LIMIT) : 30}]
if {![file exists $source_db]} {
  error "revb: no database $source_db"
}
read_backend_stage $source_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $out_dir/reports
file mkdir $reports
set summary $reports/revb_eco.rpt
set channel [open $summary w]
puts $channel "revision B on $source_db"
close $channel
log_elapsed start

# the spare cells are wired into a routed block, whose other wires stay as they are
set clock_net [[$block findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] > 100} {
  error "revb: $source_db has no clock tree"
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$wired == 0} {
  error "revb: $source_db is not routed"
}

proc summary_line {text} {
  set channel [open $::summary a]
  puts $channel $text
  close $channel
  puts "revb: $text"
}

# placement and scan chains of the input, to compare at the end
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc chain_members {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  foreach {domain ports} $scan_chains {
    lassign $ports first_port last_port
    for {set port $first_port} {$port <= $last_port} {incr port} {
      set members {}
      set net [[$block findBTerm scan_in\[$port\]] getNet]
      while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_out\[$port\]"} {
        set next ""
        set pending [list $net]
        while {$next eq "" && [llength $pending] > 0} {
          set current [lindex $pending 0]
          set pending [lrange $pending 1 end]
          foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
              set next $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
              lappend pending [[$inst findITerm Y] getNet]
            }
          }
          if {[llength [$current getBTerms]] > 0 && [[lindex [$current getBTerms] 0] getName] eq "scan_out\[$port\]"} {
            set net $current
            break
          }
        }
        if {$next eq ""} {
          break
        }
        lappend members [$next getName]
        set net [[$next findITerm QN] getNet]
        if {[llength $members] > 5000} {
          error "revb: scan chain $port does not end"
        }
      }
      if {[llength [$net getBTerms]] == 0} {
        error "revb: scan chain $port stops after [llength $members] flops"
      }
      lappend chains $port $members
    }
  }
  return $chains
}

set placed_before [placement_snapshot]
set chains_before [chain_members]
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/6_final_revision_a.v

# a spare cell (spare_<set>_<kind>) is free while its inputs hang on a tie cell and its output
# on nothing but its landing (flow/landings.tcl), a net of that pin alone
proc landing_net {net} {
  return [expr {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0}]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$inst findITerm SE] ne "NULL"} {
      if {$pin eq "D" && ![tie_net [$iterm getNet]]} {
        return 0
      }
      # a chain end's output is a scan port as well
      if {$pin eq "QN" && [llength [[$iterm getNet] getBTerms]] > 0} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![landing_net [$iterm getNet]]} {
      return 0
    } elseif {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_(flop|nand|nor|ao22|inv|buf)$} [$inst getName] -> kind] && [spare_free $inst]} {
    dict lappend spares $kind $inst
  }
}
foreach kind {flop nand nor ao22 inv buf} {
  if {![dict exists $spares $kind]} {
    error "revb: no free spare $kind in $source_db"
  }
}
summary_line "free spares: [join [lmap kind [dict keys $spares] {format "%s %d" $kind [llength [dict get $spares $kind]]}] {, }]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# The nearest spare whose output has its landing is taken, since a VIA12 on an output that A
# left without one adds a shape to M1. One without comes only when no landed spare is left.
proc landed {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc take_spare {kind point change} {
  global spares used
  set best ""
  set best_distance inf
  foreach inst [dict get $spares $kind] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {![landed $inst]} {
      set distance [expr {$distance + 1e9}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "revb: no free spare $kind left for $change"
  }
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  dict lappend used $change $best
  return $best
}

# spare gates and tie nets are dont_touch, so each edit releases them and holds them again
proc rewire {iterm net change} {
  global touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict lappend touched $change [$old getName]
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    dict lappend touched $change [$net getName]
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc find_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm QN] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revb: [llength $found] flops match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "revb: [$inst getName] drives nothing"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "revb: net $name exists"
  }
  return $net
}

# nets that a net reaches through buffers, without inversion
proc buffered_nets {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || $net in $found} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "revb: [$net getName] has no driver"
}

set used [dict create]
set touched [dict create]

# The flops hold the true value and give it inverted on QN, so each QN below is the
# complement of its register. The next entry's drop mark is the top bit (24) of its
# descriptor, and odb keeps the netlist's escaped brackets in instance names.
set next_valid_flop [find_flop {u_head.next_valid*}]
set next_drop_flop [find_flop {u_head.next_descriptor\\\[24\\\]*}]
set head_drop_flop [find_flop {u_head.head_drop*}]
set count_flops [list [find_flop {u_write_port.u_skid.count\\\[0\\\]*}] [find_flop {u_write_port.u_skid.count\\\[1\\\]*}]]

# Long-step enable. Revision A computes the select from these flops behind the lane's
# skip_select input, which the top ties low. Revision B holds the enable high with a spare
# inverter whose input stays on its tie cell, so the select's gate and buffer tree are those
# that revision A's repair built and timed.
set select_port [$block findBTerm skip_select]
if {$select_port eq "NULL" || [$select_port getNet] eq "NULL"} {
  error "revb: no skip_select input in $source_db"
}
set port_net [$select_port getNet]
set enable_loads [lsearch -all -inline -not -exact [lmap iterm [$port_net getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
if {[llength $enable_loads] == 0} {
  error "revb: skip_select drives nothing in $source_db"
}
set enable_gate [take_spare inv [mean_point [lmap iterm $enable_loads {centre [$iterm getInst]}]] select]
if {![tie_net [[$enable_gate findITerm A] getNet]]} {
  error "revb: [$enable_gate getName] has no tied input"
}
set enable_net [new_net revb_skip_enable]
rewire [$enable_gate findITerm Y] $enable_net select
foreach iterm $enable_loads {
  rewire $iterm $enable_net select
}
if {[llength [$port_net getITerms]] > 0} {
  error "revb: skip_select still has loads inside"
}

# out-of-window flag: the spare flop holds its inverse, so that QN is the flag itself
#   front_valid = nand(~count[0], ~count[1])
#   keep_n      = nand(out_of_window, front_valid) & (~flag | spare_in)
#   D           = reset | keep_n & ~header_ahead
set window_net [$block findNet u_write_port.out_of_window]
if {$window_net eq "NULL"} {
  error "revb: no net u_write_port.out_of_window in $source_db"
}
set spare_in_port [$block findBTerm spare_in]
set spare_out_port [$block findBTerm spare_out]
if {$spare_in_port eq "NULL" || $spare_out_port eq "NULL"} {
  error "revb: spare_in or spare_out missing in $source_db"
}
set spare_in_net [$spare_in_port getNet]
if {$spare_in_net eq "NULL"} {
  set spare_in_net [new_net spare_in]
  $spare_in_port connect $spare_in_net
}
set ahead_port [$block findBTerm header_ahead]
if {$ahead_port eq "NULL"} {
  error "revb: header_ahead missing in $source_db"
}
set ahead_net [$ahead_port getNet]
if {$ahead_net eq "NULL"} {
  set ahead_net [new_net header_ahead]
  $ahead_port connect $ahead_net
}
set target [mean_point [concat [lmap inst $count_flops {centre $inst}] [list [driver_point $window_net]]]]
set flag_flop [take_spare flop $target window]
set flag_point [centre $flag_flop]
set valid_gate [take_spare nand $flag_point window]
set window_gate [take_spare nand $flag_point window]
set flag_inverter [take_spare inv $flag_point window]
set keep_gate [take_spare ao22 $flag_point window]
set next_gate [take_spare ao22 $flag_point window]
set ahead_inverter [take_spare inv $flag_point window]

set reset_net ""
set reset_distance inf
foreach net [buffered_nets [[$block findBTerm reset] getNet]] {
  lassign [driver_point $net] x y
  set distance [expr {abs($x - [lindex $flag_point 0]) + abs($y - [lindex $flag_point 1])}]
  if {$distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}

set flag_net [output_net $flag_flop]
set valid_net [new_net revb_front_valid]
set window_n_net [new_net revb_outside_header_n]
set flag_n_net [new_net revb_outside_flag_n]
set keep_n_net [new_net revb_outside_keep_n]
set next_net [new_net revb_outside_next_n]
rewire [$valid_gate findITerm A] [output_net [lindex $count_flops 0]] window
rewire [$valid_gate findITerm B] [output_net [lindex $count_flops 1]] window
rewire [$valid_gate findITerm Y] $valid_net window
rewire [$window_gate findITerm A] $window_net window
rewire [$window_gate findITerm B] $valid_net window
rewire [$window_gate findITerm Y] $window_n_net window
rewire [$flag_inverter findITerm A] $flag_net window
rewire [$flag_inverter findITerm Y] $flag_n_net window
rewire [$keep_gate findITerm A1] $window_n_net window
rewire [$keep_gate findITerm A2] $flag_n_net window
rewire [$keep_gate findITerm B1] $window_n_net window
# spare_in and header_ahead have a minimum input delay of 0, so each passes spare buffers
# before the flag's gates to meet hold at FF, as repair does for the other inputs in revision A
set hold_buffers [expr {[info exists ::env(REVB_HOLD_BUFFERS)] ? $::env(REVB_HOLD_BUFFERS) : 2}]
set delayed [dict create]
foreach {input_name input_net} [list clear $spare_in_net ahead $ahead_net] {
  for {set index 0} {$index < $hold_buffers} {incr index} {
    set hold_buffer [take_spare buf $flag_point window]
    set delayed_net [new_net revb_${input_name}_$index]
    rewire [$hold_buffer findITerm A] $input_net window
    rewire [$hold_buffer findITerm Y] $delayed_net window
    set input_net $delayed_net
  }
  dict set delayed $input_name $input_net
}
set ahead_n_net [new_net revb_outside_ahead_n]
rewire [$ahead_inverter findITerm A] [dict get $delayed ahead] window
rewire [$ahead_inverter findITerm Y] $ahead_n_net window
rewire [$keep_gate findITerm B2] [dict get $delayed clear] window
rewire [$keep_gate findITerm Y] $keep_n_net window
rewire [$next_gate findITerm A1] $reset_net window
rewire [$next_gate findITerm A2] $reset_net window
rewire [$next_gate findITerm B1] $keep_n_net window
rewire [$next_gate findITerm B2] $ahead_n_net window
rewire [$next_gate findITerm Y] $next_net window
rewire [$flag_flop findITerm D] $next_net window

# spare_out leaves its tie cell for a spare buffer on the flag. The port's net keeps its
# name, since the netlist gives that name to the port. A routed tie cell moves to a net of its
# own, which keeps revision A's landing on its pin (eco/revb_access.py), so that M1 stays.
set out_buffer [take_spare buf $flag_point window]
set out_net [$spare_out_port getNet]
if {$out_net eq "NULL"} {
  set out_net [new_net revb_spare_out]
  $spare_out_port connect $out_net
}
set kept {}
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal] && [$out_net getWire] eq "NULL"} {
    rewire $iterm NULL window
  } elseif {[$iterm isOutputSignal]} {
    set tie_net [new_net revb_spare_out_tie]
    rewire $iterm $tie_net window
    dict set touched window [lsearch -all -inline -not -exact [dict get $touched window] [$tie_net getName]]
    lappend kept [list [$tie_net getName] [$out_net getName]]
  }
}
rewire [$out_buffer findITerm A] $flag_net window
rewire [$out_buffer findITerm Y] $out_net window
log_elapsed edits

# the new gates evaluated over every value of their sources, against the patched RTL
proc net_value {net values} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  if {[tie_net $net]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [string match TIEHI* [[[$iterm getInst] getMaster] getName]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pins [dict create]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        dict set pins [[$input getMTerm] getName] [net_value [$input getNet] $values]
      }
    }
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {^NAND2} {return [expr {!([dict get $pins A] && [dict get $pins B])}]}
      {^NOR2} {return [expr {!([dict get $pins A] || [dict get $pins B])}]}
      {^AO22} {return [expr {[dict get $pins A1] && [dict get $pins A2] || [dict get $pins B1] && [dict get $pins B2]}]}
      {^INV} {return [expr {![dict get $pins A]}]}
      {^(BUF|HB)} {return [dict get $pins A]}
    }
    error "revb: [$net getName] is driven by $master [$inst getName], outside the new logic"
  }
  error "revb: [$net getName] has no driver"
}

if {[net_value $enable_net {}] != 1} {
  error "revb: the long-step enable is not held high"
}
set sources [concat [lmap inst $count_flops {[output_net $inst] getName}] \
  [list [$window_net getName] [$flag_net getName] [$spare_in_net getName] [$reset_net getName] [$ahead_net getName]]]
for {set code 0} {$code < 128} {incr code} {
  lassign [lmap bit {0 1 2 3 4 5 6} {expr {($code >> $bit) & 1}}] count_0 count_1 outside flag clear reset ahead
  set values [dict create [lindex $sources 0] [expr {!$count_0}] [lindex $sources 1] [expr {!$count_1}] \
    [lindex $sources 2] $outside [lindex $sources 3] $flag [lindex $sources 4] $clear [lindex $sources 5] $reset \
    [lindex $sources 6] $ahead]
  set flag_next [expr {!$reset && (($count_0 || $count_1) && $outside || $ahead || $flag && !$clear)}]
  if {[net_value $next_net $values] != !$flag_next} {
    error "revb: the flag's next state is wrong at count $count_1$count_0 out_of_window $outside flag $flag\
      spare_in $clear reset $reset header_ahead $ahead"
  }
}
foreach flag {0 1} {
  if {[net_value $out_net [dict create [$flag_net getName] $flag]] != $flag} {
    error "revb: spare_out does not follow the flag"
  }
}

# spare cells and nets per change
set over 0
foreach change {select window} {
  set cells [dict get $used $change]
  set nets [lsort -unique [dict get $touched $change]]
  dict set touched $change $nets
  summary_line [format "%-6s %2d spare cells (%s), %2d nets rewired" $change [llength $cells] \
    [join [lmap inst $cells {format "%s %s" [$inst getName] [[$inst getMaster] getName]}] {, }] [llength $nets]]
  if {[llength $cells] >= $gate_limit} {
    summary_line "$change needs [llength $cells] spare cells, limit $gate_limit"
    incr over
  }
}
if {$over > 0} {
  error "revb: a change needs more spare cells than the limit of $gate_limit"
}
summary_line "select: [llength $enable_loads] loads of skip_select on [$enable_net getName] from\
  [$enable_gate getName], skip_select left with [llength [$port_net getITerms]] loads"
# the flag's flop hangs on an ungated leaf of the lane's clock and stays in its chain
proc clock_source {iterm} {
  set net [$iterm getNet]
  set leaf [expr {$net eq "NULL" ? "" : [$net getName]}]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return "[[lindex [$net getBTerms] 0] getName] after $depth cells, leaf $leaf"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set flag_clock [clock_source [$flag_flop findITerm CLK]]
if {![string match "clk after *" $flag_clock]} {
  error "revb: [$flag_flop getName] is not on an ungated leaf of clk"
}
summary_line "flag flop [$flag_flop getName] clocked from $flag_clock"
summary_line "flag reset from [$reset_net getName], [format %.1f [expr {$reset_distance / double($dbu)}]] um from the flag"

# nothing placed moves, and the chains keep their order
check_placement
summary_line "check_placement: no violations"
set placed_after [placement_snapshot]
set changed 0
dict for {name record} $placed_before {
  if {![dict exists $placed_after $name] || [dict get $placed_after $name] ne $record} {
    incr changed
  }
}
summary_line "instances: [dict size $placed_before] before, [dict size $placed_after] after,\
  $changed changed master, location or orientation or went missing"
if {$changed > 0 || [dict size $placed_after] != [dict size $placed_before]} {
  error "revb: the edits changed the placement"
}
set chains_after [chain_members]
set chained 0
dict for {port members} $chains_before {
  incr chained [llength $members]
  if {[dict get $chains_after $port] ne $members} {
    error "revb: scan chain $port changed"
  }
}
set flag_chain ""
dict for {port members} $chains_after {
  if {[$flag_flop getName] in $members} {
    set flag_chain $port
  }
}
if {$flag_chain eq ""} {
  error "revb: [$flag_flop getName] is in no scan chain"
}
summary_line "scan chains: [dict size $chains_before] chains of $chained flops unchanged, the flag's flop in chain $flag_chain"
log_elapsed checks

# Every net whose pins changed loses its wires, the tie nets of the spare sets too, since
# their stubs still reach the pins that left them. The scratch route redoes only these.
# The M1 vias of these wires go to a file first: the scratch route lands on the same access
# points, so that M1 keeps its shapes.
proc first_metal_vias {wire} {
  set points {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[[$shape getTechVia] getBottomLayer] getName] eq "M1"} {
        lappend points [$shape getViaXY]
      }
    }
  }
  return $points
}

# A landing's net that its spare output left goes, and the output's new net lands on its
# VIA12 (eco/revb_access.py).
set rewired [lsort -unique [concat {*}[dict values $touched]]]
set channel [open $out_dir/revb_nets.txt w]
set access [open $out_dir/revb_access.txt w]
set taken [open $out_dir/revb_landings.txt w]
set destroyed 0
set landings 0
foreach name $rewired {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "revb: rewired net $name is gone"
  }
  if {[$net getWire] ne "NULL"} {
    foreach point [lsort -unique [first_metal_vias [$net getWire]]] {
      puts $access "$point $name"
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $taken $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr landings
  } else {
    puts $channel $name
  }
}
close $channel
close $access
close $taken
summary_line "[llength $rewired] nets rewired, $destroyed of them had wires, which were destroyed;\
  $landings of them were landings of revision A that their spare outputs left, and went"

set channel [open $out_dir/revb_kept.txt w]
foreach pair $kept {
  puts $channel $pair
}
close $channel
write_def $out_dir/revb_edit.def
log_elapsed write

