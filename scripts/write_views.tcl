source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set views $::env(VIEWS)
file mkdir [file dirname $views]

read_db $::env(ODB)

# NETLIST
write_verilog $views.v

# PARASITICS
# A routed database is extracted. Before routing the wires are estimated from the
# global routes or from the placement, with clock wires on the clock tree's layer, so
# flat figures from such a database are estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views.spef
  puts "parasitics of $design extracted from the routing"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  if {[file rootname [file tail $::env(ODB)]] eq "global_routed"} {
    estimate_parasitics -global_routing -spef_file $views.spef
    puts "parasitics of $design estimated from the global routes"
  } else {
    estimate_parasitics -placement -spef_file $views.spef
    puts "parasitics of $design estimated from the placement"
  }
}
