# read an SDC in which every object query must match something
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set objects [::loose_QUERY {*}$args]
      if {[llength $objects] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $objects
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "[file tail $file]: $message"
  }
}

# stop on what CI rejects: unconstrained endpoints or loose timing setup,
# illegal macros and supply pins or shapes left unconnected; endpoints that
# match an excused pattern are listed but pass
proc check_design {{excused {}}} {
  global build_dir
  if {![check_setup -verbose -multiple_clock -no_clock -no_input_delay -loops -generated_clocks]} {
    error "timing setup is incomplete, see check_setup above"
  }
  set listing $build_dir/reports/unconstrained.rpt
  file mkdir [file dirname $listing]
  check_setup -verbose -unconstrained_endpoints > $listing
  set channel [open $listing]
  set unconstrained {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      set match 0
      foreach pattern $excused {
        if {[string match $pattern $endpoint]} {
          set match 1
        }
      }
      if {!$match} {
        lappend unconstrained $endpoint
      }
    }
  }
  close $channel
  if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
  }

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] is not fixed"
      }
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the die"
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          error "macros [$inst getName] and [$other getName] overlap"
        }
      }
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net grid is not connected"
    }
  }
}
