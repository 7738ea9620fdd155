source flow/$::env(LEVEL).tcl
set corners $repair_corners
source flow/kit.tcl
set output $build_root/$design

set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$output/routed.odb"}]
set result [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$output/eco.odb"}]
set prefix [file rootname $result]

# A filled database has no free site for a new cell, so its fill is removed. The final
# stage fills the result again.
read_db $input
set block [ord::get_db_block]
remove_fillers

# Nets that the routed stage left without a wire and passed (at the top, each PHY port
# drawn on its partition's pin) stay so unless the repair touches them. Every other net
# must come out of the ECO with a wire.
proc routable {net} {
  return [expr {![$net isSpecial] && ![$net isConnectedByAbutment]
                && [$net getITermCount] + [$net getBTermCount] >= 2}]
}
set unwired_in_input [dict create]
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} {
    dict set unwired_in_input [$net getName] 1
  }
}
puts "eco nets without a wire in the routed database: [dict size $unwired_in_input]"
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# EXTRACTION
# The input is extracted in a session of its own (scripts/write_views.tcl), since this
# session needs each net's global wire to hold the net's detailed wire once (REPAIR): a
# global wire made again after one was destroyed stopped the session in dbWire::destroy.
exec env LEVEL=$design ODB=$input VIEWS=${prefix}_input openroad -no_init -exit -threads 4 \
  scripts/write_views.tcl >@ stdout 2>@ stderr

# TIMING BEFORE
proc read_parasitics {spef} {
  foreach view_corner $::corners {
    read_spef -corner $view_corner $spef
  }
}

proc report_slack {when} {
  set figures {}
  foreach check {max min} {
    foreach view_corner $::corners {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $view_corner] $check]]
      lappend figures [format "%s %s %.1f ps" [expr {$check eq "max" ? "setup" : "hold"}] $view_corner $slack]
    }
  }
  puts "eco slack $when: [join $figures {, }]"
}

# THREADS
# On the routed top the session stopped with segmentation faults in the timer's
# parasitics: in sta::ConcreteParasitics::findParasiticNetwork during repair_design, and
# twice in sta::Parasitics::parasiticNodeResistorMap (reduceToPi) at the first timing on
# the SPEF read for SS and FF, on 12 and on 4 threads, a step that an earlier run on an
# extraction of the same database had passed (run record "Trunk on M7 and the routed
# top's ECO"). A fault that comes and goes at one thread count points to the timer's
# threads, so timing and repair run on one thread and the detailed router on the
# session's threads.
set route_threads [ord::thread_count]
set_thread_count 1

set ::clock_tree_built 1
read_constraints $sdc_func
read_parasitics ${prefix}_input.spef
report_slack before

# NETS AND CELLS BEFORE
proc terminals {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set net_terminals [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_terminals [$net getName] [terminals $net]
  }
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}

# PHY PATHS
# Every net from a PHY input to its capture flop keeps the delay cells that the tree
# stage matched for the lane, so that no bit of a lane is set apart from the others.
# At the top these nets end on the partitions' pins.
set phy_nets {}
foreach bterm [$block getBTerms] {
  if {![string match phy_* [$bterm getName]]} {
    continue
  }
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend phy_nets [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend front [$pin getNet]
        }
      }
    }
  }
}
puts "[llength $phy_nets] nets from the PHY inputs to the capture flops kept out of the repair"

# REPAIR
source flow/eco_margins.tcl
if {[dict exists $eco_hold_margins $design]} {
  set repair_hold_margin [dict get $eco_hold_margins $design]
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set repair_hold_margin $::env(ECO_HOLD_MARGIN)
}
# Slew and load are repaired first, on the extracted parasitics: at the top the test-enable
# nets of the clock-gate copies met the limit on the estimates of global route and
# exceeded it once routed (run record "Top detailed route and sign-off").
# The incremental global route reads every net's detailed wire when it starts, which on
# the routed top had not ended after 50 minutes (in grt::Net::hasStackedVias). Each wire
# is held in its net's global wire from before the route starts (9 s then) until it
# ends, and the repair works on the extracted parasitics meanwhile. With the wires put
# back before the repair, repair_design stopped the session (a segmentation fault in
# sta::ConcreteParasitics::findParasiticNetwork).
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    [odb::dbWire_create $net 1] append [$net getWire]
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -start_incremental
set_dont_touch $phy_nets
repair_design_rules
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes \
  -max_utilization $repair_utilization
hold_repair
unset_dont_touch $phy_nets

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement -verbose

# TOUCHED NETS
# A net is routed again when its terminals changed or one of its cells is new, moved or
# resized. Its held wire is dropped, and the detailed router's first passes route only
# the nets without a wire.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $net_terminals $name] || [dict get $net_terminals $name] ne [terminals $net]} {
    dict set touched $name $net
  }
}
set touched_clocks 0
dict for {name net} $touched {
  if {[$net getGlobalWire] ne "NULL"} {
    odb::dbWire_destroy [$net getGlobalWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr touched_clocks
  }
}
# The repair leaves the clock tree's cells alone; a register that it resizes brings its
# leaf clock net here, which routes on the signal layers at every level.
puts "eco clock nets among the touched ones: $touched_clocks"
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
# Each held wire is copied back into its net's detailed wire. The held copy stays: its
# removal stopped the session with a segmentation fault in dbWire::destroy (in
# dbTechVia::getTopLayer, while the wire's box was taken), so it stays in the database
# as the net's global wire.
foreach net [$block getNets] {
  set kept [$net getGlobalWire]
  if {$kept ne "NULL"} {
    [odb::dbWire_create $net] append $kept
  }
}

# Every net that reaches the detailed router without a wire is routed by it, including
# any that the global router cleared on its own.
proc wire_signature {wire} {
  set sum 0
  for {set i 0} {$i < [$wire count]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) & 0xffffffff}]
  }
  return $sum
}

set rerouted {}
set kept_wires [dict create]
set signal_nets 0
foreach net [$block getNets] {
  if {![routable $net]} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[dict exists $unwired_in_input [$net getName]] && ![dict exists $touched [$net getName]]} {
      continue
    }
    lappend rerouted [$net getName]
  } else {
    dict set kept_wires [$net getName] [wire_signature $wire]
  }
}
puts "eco nets touched by the repair: [dict size $touched], without a wire before routing: [llength $rerouted] of $signal_nets"

# DETAILED ROUTE
set_thread_count $route_threads
# Pin access is computed once, for the new cells too, so that a second route reuses it.
# A routed net can stop the router with DRT-1231 where its wire meets a pin on the edge
# of a routing window whose access points lie in the next window. Its wire is removed
# and the route started again.
pin_access
file delete ${prefix}_drc.rpt
set attempts 1
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -no_pin_access -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$pins eq "" || $attempts == 3} {
    error $message
  }
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    puts "eco net [$net getName] routed again for DRT-1231 on $pin"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
    dict unset kept_wires [$net getName]
  }
  incr attempts
}
set violations 0
set report [open ${prefix}_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $report
puts "router violations $violations"
puts "eco nets rerouted: [llength $rerouted] of $signal_nets in $attempts detailed routes"

# The nets that kept their wires should come out of the router unchanged.
set changed 0
dict for {name signature} $kept_wires {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || $signature ne [wire_signature $wire]} {
    incr changed
  }
}
puts "eco nets changed by the router outside the rerouted ones: $changed of [dict size $kept_wires]"

# HAND-OVER TO THE SECOND SESSION
# In this session the router leaves every violation between a kept wire and a rerouted
# or new net where it is: on the partition, 333 violations (294 of them of that kind)
# stood unchanged from the 5th to the 64th iteration, and clearing the named nets' wires
# and routing again in the same session gave the same 333. The same database routed in
# a session of its own, which reads every wire afresh, ended with none in 11 minutes
# (run record "Clock slew at the gate copies and the routed data slews"). The database
# goes to flow/eco_route.tcl as it stands, with the nets that may stay without a wire
# and the kept wires' signatures, so that the second session can judge both.
write_db ${prefix}_first_route.odb
set listing [open ${prefix}_nets.tsv w]
dict for {name value} $unwired_in_input {
  if {![dict exists $touched $name]} {
    puts $listing "unwired\t$name"
  }
}
dict for {name signature} $kept_wires {
  puts $listing "kept\t$name\t$signature"
}
close $listing
puts "eco first route written with $violations router violations"
