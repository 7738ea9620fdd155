# OpenSTA names the kit's message filter differently from OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/rx_port.tcl
source flow/kit.tcl
source scripts/targets.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ports 8

# NETLISTS
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog [required_file TOP_NETLIST]
read_verilog [required_file PORT_NETLIST]
link_design rx_strip
set design rx_strip

# PARASITICS
# A level without parasitics is still timed, with its wires left out, but the check
# then fails, because its figures are not the layout's.
set port_spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : ""}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
foreach {level spef} [list rx_port $port_spef rx_strip $top_spef] {
  if {$spef eq ""} {
    result 0 flat_parasitics "no parasitics given for $level, so its wires are not counted"
  } elseif {![file exists $spef]} {
    error "parasitics file $spef of $level does not exist"
  }
}

# The top's parasitics are read first. OpenSTA joins a partition's piece of a boundary
# net to the top's at the pin only in that order. Read the other way, 4,028 boundary
# drivers kept one piece each, and their loads across the pin were timed without wire.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$port_spef ne ""} {
  for {set p 0} {$p < $ports} {incr p} {
    read_spef -path u_port_$p $port_spef
  }
}

# DESIGN CHANGES OF A TEST CASE
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# CONSTRAINTS
# Clocks are propagated once a tree exists at both levels. Before that they are ideal,
# and a check that measures the tree fails.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_constraints constraints/rx_strip_$mode.sdc

# PARTITION EXCEPTIONS
# The top's constraints cannot name cells inside a partition, which its sign-off reads as
# a macro. Read flat, each instance takes the false paths of the partition's own
# constraints of this mode that name its cells or pins, with the instance's path put
# ahead of every pattern. Those on ports and clocks are the top's own to state.
proc prefixed {command prefix} {
  set out ""
  while {[regexp -indices {\[get_(?:pins|cells) (\{[^\}]*\}|[^\]\s]+)\]} $command match argument]} {
    lassign $match first last
    lassign $argument from to
    set patterns [string trim [string range $command $from $to] "{}"]
    append out [string range $command 0 [expr {$from - 1}]] "{[lmap pattern $patterns {string cat $prefix $pattern}]}\]"
    set command [string range $command [expr {$last + 1}] end]
  }
  return "$out$command"
}

set channel [open constraints/rx_port_$mode.sdc]
set partition_sdc [string map [list "\\\n" " "] [read $channel]]
close $channel
set exceptions {}
foreach command [lsearch -all -inline -regexp [split $partition_sdc \n] {^set_false_path }] {
  if {![regexp {get_(ports|clocks)} $command]} {
    lappend exceptions $command
  }
}
for {set p 0} {$p < $ports} {incr p} {
  foreach command $exceptions {
    eval [prefixed $command u_port_$p/]
  }
}
puts "[llength $exceptions] false paths of the partition's $mode constraints applied to each of $ports instances"
puts "flat rx_strip, mode $mode, corner $corner, clocks [expr {$clock_tree_built ? {propagated} : {ideal}}]"
puts "netlists $::env(TOP_NETLIST) and $::env(PORT_NETLIST)"
puts "parasitics [expr {$top_spef eq {} ? {none} : $top_spef}] and [expr {$port_spef eq {} ? {none} : $port_spef}]"
