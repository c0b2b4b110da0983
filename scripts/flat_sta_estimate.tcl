source flow/lib/platform.tcl

# a placed level as a netlist and a SPEF of estimated parasitics, for trying the
# flat timing before the routed views exist
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out
foreach lib [platform_libs SS build] {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_db $::env(DATABASE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$level.spef
write_verilog $out/$level.v
