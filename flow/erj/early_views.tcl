# views of a partition from its clock tree database, for the top to start
# on before the partition is routed; that database has no wires to extract,
# so its parasitics are estimated from placement, as the tree stage saw them
source flow/$::env(LEVEL)/clock.tcl
rename extract_parasitics {}
proc extract_parasitics {args} {
  global platform_dir views design corner signal_layers clock_layers clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement -spef_file $views/${design}_$corner.spef
}
rename define_process_corner {}
proc define_process_corner {args} {}
rename write_spef {}
proc write_spef {args} {}
rename read_spef {}
proc read_spef {args} {}

source flow/views.tcl
