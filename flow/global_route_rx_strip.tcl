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

# GATE COPIES OVER A WIDE AREA
# The tree stage splits each clock gate into copies of at most 16 registers, taken in
# bands from south to north. Where a gate's registers spread across its slot, as the
# ring buffers' do, a band spans the slot's width: on the routed strip 53 copies whose
# registers spread over 41 to 89 um of half-perimeter drove 498 register clock pins
# over the 60 ps clock slew limit at TT (worst 82.2 ps), while no copy under 20 um read
# more than 34.5 ps, none under 30 um more than 57.1 and none under 40 um more than
# 60.9 (run record "Clock slew at the gate copies and the routed data slews"). Ahead of
# the global route, each copy whose registers span more than gate_copy_span is cut in
# two at the median of its longer side, and the half takes a new copy of the gate at
# its registers' centroid, fed from the same clock, enable and test-enable nets as the
# copy it came from. Cut at the tree stage instead, before the gate trees were built
# and balanced, the copies took 7,410 hold buffers there (5,080 on shift paths) against
# 5,647, and the first global route kept its overflow through 100 extra iterations
# while it took the non-default rule off a clock net and then off a trunk net.
# Cut above 36 um, the routed strip still read 61.2 ps at three register clock pins
# behind copies spanning 30 to 36 um (same record). Cutting those too would put 1,699
# new copies on the leaves rather than 1,075, and the placement estimate then put port
# 0's latest gate-tree register 7 ps later than with the cut above 36 um (run record
# "Leaf buffers for the cut gate copies and the trunk's layers"), so the copies that
# still span more than gate_copy_upsize_span after the cut take the next larger clock
# gate instead.
set gate_copy_span 36.0                        ;# um, half-perimeter of a copy's registers
set gate_copy_upsize_span 30.0                 ;# um
set gate_copy_upsize_master ICGx5_ASAP7_75t_L

# LEAF BUFFERS FOR THE NEW COPIES
# On the same routed strip the cut gave one leaf buffer of port 0's gate tree 56 gate
# copies (134.9 fF, 142 ps of slew), since the wide copies of port 0's ring slots hung
# on that leaf; its registers arrived at 621.1 ps against the 595 ps budget and missed
# hold at FF by 7.2 ps. The new copies therefore leave their leaf: for each leaf net,
# they are taken in groups of at most clock_gate_cluster_size, from south to north,
# and each group hangs on a copy of the leaf's buffer, fed from the same net as the
# leaf's buffer and placed at the group's centroid. The leaf keeps the copies that the
# tree stage balanced.

proc sink_span {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_wide_gate_copies {pattern span} {
  set block [ord::get_db_block]
  set limit [expr {round($span * [$block getDbUnitsPerMicron])}]
  set work {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend work $inst
    }
  }
  set cut 0
  set ::cut_copies {}
  while {[llength $work]} {
    set gate [lindex $work 0]
    set work [lrange $work 1 end]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    lassign [sink_span $sinks] width height
    if {[llength $sinks] < 4 || $width + $height <= $limit} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set kept [lrange $sinks 0 [expr {$half - 1}]]
    set moved [lrange $sinks $half end]
    set name "[$gate getName]_w"
    set index 0
    while {[$block findInst "$name$index"] ne "NULL" || [$block findNet "[$gated_net getName]_w$index"] ne "NULL"} {
      incr index
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "$name$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_w$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $moved {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    foreach {inst group} [list $gate $kept $copy $moved] {
      set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend work $gate $copy
    lappend ::cut_copies $copy
    incr cut
  }
  puts "gate copies cut for a span over $span um: $cut new copies"
  return $cut
}

# Hangs the copies that the cut added on copies of their leaf's buffer, at most
# group_size copies to a buffer. Returns the number of buffers added.
proc clone_leaf_buffers {copies group_size} {
  set block [ord::get_db_block]
  set by_leaf [dict create]
  foreach copy $copies {
    dict lappend by_leaf [[[$copy findITerm CLK] getNet] getName] $copy
  }
  set added 0
  dict for {leaf_name group} $by_leaf {
    set leaf [$block findNet $leaf_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "leaf $leaf_name of [llength $group] cut gate copies has no buffer for a driver"
    }
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    set group [lsort -integer -index 1 [lmap copy $group {list $copy {*}[$copy getLocation]}]]
    set group [lsort -integer -index 2 $group]
    set index 0
    for {set first 0} {$first < [llength $group]} {incr first $group_size} {
      set part [lrange $group $first [expr {$first + $group_size - 1}]]
      while {[$block findInst "[$buffer getName]_cut$index"] ne "NULL" || [$block findNet "${leaf_name}_cut$index"] ne "NULL"} {
        incr index
      }
      set clone [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_cut$index"]
      [$clone findITerm A] connect $input_net
      set clone_net [odb::dbNet_create $block "${leaf_name}_cut$index"]
      $clone_net setSigType CLOCK
      if {[$leaf getNonDefaultRule] ne "NULL"} {
        $clone_net setNonDefaultRule [$leaf getNonDefaultRule]
      }
      [$clone findITerm Y] connect $clone_net
      foreach item $part {
        set iterm [[lindex $item 0] findITerm CLK]
        $iterm disconnect
        $iterm connect $clone_net
      }
      set x [expr {round([tcl::mathop::+ 0 {*}[lmap item $part {lindex $item 1}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ 0 {*}[lmap item $part {lindex $item 2}]] / double([llength $part]))}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr added
    }
    puts [format "leaf %s: %d cut copies on %d copies of %s" $leaf_name [llength $group] \
      [expr {([llength $group] + $group_size - 1) / $group_size}] [[$buffer getMaster] getName]]
  }
  puts "leaf buffers added for the cut gate copies: $added"
  return $added
}

# Gives every copy of a clock gate whose registers span more than span the master given.
proc upsize_wide_gate_copies {pattern span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set limit [expr {round($span * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq $master_name} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    lassign [sink_span $sinks] width height
    if {[llength $sinks] >= 2 && $width + $height > $limit} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "gate copies over $span um given $master_name: $count"
  return $count
}

rename set_routing_layers set_routing_layers_of_level
proc set_routing_layers {args} {
  set index [lsearch -exact $args -clock]
  if {$index < 0} {
    error "set_routing_layers without -clock"
  }
  lset args [expr {$index + 1}] $::top_clock_layers
  puts "clock nets that clock no register route on $::top_clock_layers"
  set_routing_layers_of_level {*}$args
  # The routing layers are set once, after the tree stage's database is read and before
  # the first global route, which is where the gate copies are cut.
  if {[split_wide_gate_copies $::clock_gate_pattern $::gate_copy_span] > 0} {
    clone_leaf_buffers $::cut_copies $::clock_gate_cluster_size
    upsize_wide_gate_copies $::clock_gate_pattern $::gate_copy_upsize_span $::gate_copy_upsize_master
    global_connect
    detailed_placement
    check_placement -verbose
  }
}

# TEST-ENABLE TREE
# On the routed strip the test enables of the clock gates (the scan_mode tree) read up to
# 0.38 ns at SS against the 0.32 ns limit, at 284 pins, where this stage's estimate had
# met the limit with its 10% margin (run record "Repair margins at the partition pins and
# the ECO's allocator"). Each repair_design of the stage first repairs that tree alone
# against test_enable_slew_limit, with every other net held, and then runs as given.
set test_enable_slew_limit 200                 ;# ps

# DATA SLEW MARGIN
# On the same routed strip 22 data pins read 0.321 to 0.340 ns at SS against 0.32 ns,
# all but one the loads of two fanout buffers (BUFx2 driving 24 inputs over about 60 um,
# 35 to 40 fF), where this stage's estimate had met the limit with its 10% margin: the
# route came out at least 15% over the estimate there (run record "Clock slew at the
# gate copies and the routed data slews"). The stage's repair_design keeps its 10% load
# margin and takes route_slew_margin for slew, as the partition does for its own
# routed overshoot.
set route_slew_margin 25                       ;# percent of the slew limit

proc test_enable_nets {} {
  set tree [dict create]
  set front [get_nets scan_mode]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set tree [get_full_name $net] $net
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next {*}[get_nets -quiet -of_objects $output]
          }
        }
      }
    }
    set front $next
  }
  return $tree
}

rename repair_design repair_design_of_stage
proc repair_design {args} {
  set tree [test_enable_nets]
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $tree [get_full_name $net]]} {
      lappend held $net
    }
  }
  puts "test-enable tree: [dict size $tree] nets repaired against $::test_enable_slew_limit ps"
  set_dont_touch $held
  set_max_transition $::test_enable_slew_limit [current_design]
  set failed [catch {repair_design_of_stage -slew_margin 0 -cap_margin 0} message options]
  set_max_transition 320 [current_design]
  unset_dont_touch $held
  if {$failed} {
    return -options $options $message
  }
  set index [lsearch -exact $args -slew_margin]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::route_slew_margin
  }
  repair_design_of_stage {*}$args
}

# The repairs keep the setup margins of flow/repair_margins.tcl, as at the tree stage.
source flow/repair_margins.tcl
source flow/global_route.tcl

# CLOCK LAYERS AFTER THE REPAIRS
# An incremental global route takes the nets that it routes again over every signal
# layer: on the rebuilt strip the first one after the design-rule repair moved the
# trunk's net to ports 0 and 1 (118 um) and port 1's tap net (163 um) from M7 onto M5,
# where the first route had kept them on M6 and M7, and at their extraction ports 0 and
# 1 reached their taps 10 and 7 ps after port 7 (run record "Leaf buffers for the cut
# gate copies and the trunk's layers"). After the repairs every net is routed once
# more in full, which keeps each clock net's layers, and the trunk's nets are checked:
# none may have more than trunk_low_layer_limit of guides below the top clock layers.
# A pin's access takes one global-route cell on each layer down to the pin; only guides
# longer than access_guide_length count. The SRAM clock nets are left out: the SRAM's
# clock pin lies on M4 at its edge, and all eight nets had 43 to 64 um of guides below
# M6 on the rebuilt strip, alike at every port.
set trunk_net_patterns {clock_trunk_* clock_tap_* scan_trunk_* clock_partition_* clock_leaf_*}
set trunk_low_layer_limit 20.0                 ;# um of guides below M6 on one net
set access_guide_length 5.0                    ;# um, longer than a global-route cell

proc route_in_full {tag} {
  global output
  if {[catch {global_route -congestion_report_file $output/congestion_$tag.rpt -congestion_iterations 50} message]} {
    write_db $output/global_route_failed.odb
    error $message
  }
  estimate_parasitics -global_routing
}

proc trunk_nets_off_layer {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer [lindex [split $::top_clock_layers -] 0]] getRoutingLevel]
  set limit [expr {$::trunk_low_layer_limit * [$block getDbUnitsPerMicron]}]
  set access [expr {$::access_guide_length * [$block getDbUnitsPerMicron]}]
  set off {}
  set checked 0
  foreach net [$block getNets] {
    set name [$net getName]
    set match 0
    foreach pattern $::trunk_net_patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match || [$net getSigType] ne "CLOCK"} {
      continue
    }
    incr checked
    set low 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {[$layer getRoutingLevel] < $lowest && $length > $access} {
        incr low $length
      }
    }
    if {$low > $limit} {
      lappend off [format "%s %.1f um" $name [expr {$low / double([$block getDbUnitsPerMicron])}]]
    }
  }
  if {$checked == 0} {
    error "no trunk nets found to check"
  }
  puts "trunk nets checked for guides below $::top_clock_layers: $checked, off their layers: [llength $off]"
  foreach line $off {
    puts "  off its layers: $line"
  }
  return $off
}

puts "trunk layers after the repairs:"
trunk_nets_off_layer
route_in_full after_repairs
puts "after the full route:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SECOND PASS
# The hold repair ends at its 10 ps margin, but the legalization and incremental route
# after it left 0.3 ps at FF on the rebuilt strip, which came out of the detailed route
# at -3.8 ps on egress scan inputs (run record "Rebuild with the shorter SRAM lead and
# the hold cells"). A second pass on the rerouted nets gives the margin back; its own
# buffers are few, so the route after it moves little. The design rules are repaired
# first in the same pass: after the first repairs and route the output port
# xb_req_1[0] read 327 ps at SS against 320, its port buffer standing 65 um from the
# port (run record "Clock slew at the gate copies and the routed data slews"). If its
# incremental route takes a trunk net off its layers again, every net is routed in full
# once more, and the stage stops if that leaves one off.
repair_design_rules
hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_second_pass.rpt
check_placement -verbose
estimate_parasitics -global_routing
if {[llength [trunk_nets_off_layer]] > 0} {
  route_in_full second_pass
  if {[llength [trunk_nets_off_layer]] > 0} {
    write_db $output/global_route_failed.odb
    error "trunk nets off their layers after a full global route"
  }
}
puts "after the second pass:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $route_slack_floor || $hold < $route_slack_floor} {
  write_db $output/global_route_failed.odb
  error [format "worst setup %.1f ps and hold %.1f ps, below %.1f ps" $setup $hold $route_slack_floor]
}
write_db $output/global_routed.odb
