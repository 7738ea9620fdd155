# GLOBAL ROUTE OF THE TOP
# The top's clock nets that clock no register directly (the two trunks, the taps, the
# upper nets of the gate trees and the branches to the partitions and SRAMs) route on M6
# and M7 alone, and every other net as flow/global_route.tcl routes it. With M5 in their
# range the router put both trunks on M5 at M5's default width, since the trunk's wide
# rule is given on M7, and they extracted at 20.6 ohm and 0.167 fF a um against the 13.2
# ohm and 0.117 fF on which the tree stage balanced them (run record "Top detailed route
# and sign-off"). M6 carries the short runs across, and M7, at the rule's width, the runs
# along the strip. The global router takes a clock net as one that clocks no register
# directly when no register clock pin is on it; only those nets get the clock layers.
set top_clock_layers M6-M7

rename set_routing_layers set_routing_layers_of_level
proc set_routing_layers {args} {
  set index [lsearch -exact $args -clock]
  if {$index < 0} {
    error "set_routing_layers without -clock"
  }
  lset args [expr {$index + 1}] $::top_clock_layers
  puts "clock nets that clock no register route on $::top_clock_layers"
  set_routing_layers_of_level {*}$args
}

# The repairs keep a setup margin at the clock gates' enables, as at the tree stage.
source flow/clock_gate_margin.tcl
source flow/global_route.tcl
