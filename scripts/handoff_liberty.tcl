# OpenSTA names the kit's message filter differently from OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source scripts/targets.tcl
set model [required_file LIBERTY]
set netlist [required_file NETLIST]

# NETLIST
# The netlist is linked before the model is read, because the model's cell has the name
# of the netlist's top module.
read_verilog $netlist
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}

# MODEL
read_liberty $model
set library ${design}_$corner
set cells [get_lib_cells -quiet $library/*]
result [expr {[llength $cells] == 1 && [get_name [lindex $cells 0]] eq $design}] handoff_liberty \
  "[file tail $model] holds [llength $cells] cell in library $library: [lmap cell $cells {get_name $cell}]"

# write_timing_model lists the supply ports among the inputs, so they are set apart.
set supplies {}
set bits {}
foreach pin [get_lib_pins -quiet $library/$design/*] {
  if {[get_name $pin] in {VDD VSS}} {
    lappend supplies [get_name $pin]
  } elseif {![$pin is_bus]} {
    dict set bits [get_name $pin] [get_property $pin direction]
  }
}
set missing {}
set turned {}
dict for {name direction} $ports {
  if {![dict exists $bits $name]} {
    lappend missing $name
  } elseif {[dict get $bits $name] ne $direction} {
    lappend turned $name
  }
}
set extra {}
dict for {name direction} $bits {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
result [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] handoff_liberty \
  "[dict size $bits] signal pins and [llength $supplies] supply pins in the model against [dict size $ports] ports of [file tail $netlist],\
   [llength $missing] missing, [llength $extra] extra, [llength $turned] of another direction"
foreach name [lrange [concat $missing $extra $turned] 0 9] {
  puts "  $name"
}

set arcs [llength [[lindex $cells 0] timing_arc_sets]]
result [expr {$arcs > 0}] handoff_liberty "$arcs timing arc sets in the model"
finish
