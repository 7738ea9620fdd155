# ECO ROUTE
# The second session of the ECO stage (flow/eco.tcl writes its input): the detailed
# router runs on the first session's routed database, which it reads afresh with every
# wire, and clears the violations that the first session's router left between kept and
# rerouted wires. The antennas, the unrouted nets, extraction and timing are judged here,
# and only a database without router violations or unrouted nets is written as the
# stage's result.
source flow/$::env(LEVEL).tcl
set corners $repair_corners
source flow/kit.tcl
set output $build_root/$design

set result [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$output/eco.odb"}]
set prefix [file rootname $result]

read_db ${prefix}_first_route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

proc routable {net} {
  return [expr {![$net isSpecial] && ![$net isConnectedByAbutment]
                && [$net getITermCount] + [$net getBTermCount] >= 2}]
}
proc wire_signature {wire} {
  set sum 0
  for {set i 0} {$i < [$wire count]} {incr i} {
    set sum [expr {($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) & 0xffffffff}]
  }
  return $sum
}
set may_stay_unwired [dict create]
set kept_wires [dict create]
set listing [open ${prefix}_nets.tsv]
foreach line [split [read $listing] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    unwired { dict set may_stay_unwired [lindex $fields 1] 1 }
    kept { dict set kept_wires [lindex $fields 1] [lindex $fields 2] }
    "" {}
    default { error "unread line in ${prefix}_nets.tsv: $line" }
  }
}
close $listing

# DETAILED ROUTE
file delete ${prefix}_drc.rpt
detailed_route -output_drc ${prefix}_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists ${prefix}_drc.rpt]} {
  set report [open ${prefix}_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "router violations $violations"

set changed 0
dict for {name signature} $kept_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || $signature ne [wire_signature [$net getWire]]} {
    incr changed
  }
}
puts "eco nets changed by the second route among those that kept their wires: $changed of [dict size $kept_wires]"

# ANTENNAS AND UNROUTED NETS
check_antennas -report_file ${prefix}_antenna.rpt
set unrouted {}
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL" && ![dict exists $may_stay_unwired [$net getName]]} {
    lappend unrouted [$net getName]
  }
}
puts "eco nets without a wire after routing: [llength $unrouted] [lrange $unrouted 0 19]"
if {$violations > 0 || [llength $unrouted]} {
  write_db ${prefix}_failed.odb
  error "$violations router violations, [llength $unrouted] unrouted nets"
}
report_design_area
write_db $result

# TIMING AFTER
# Extraction rewrites the wires, so it follows the database. Timing runs on one thread,
# as in the first session.
set_thread_count 1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $prefix.spef
set ::clock_tree_built 1
read_constraints $sdc_func
foreach view_corner $corners {
  read_spef -corner $view_corner $prefix.spef
}
set figures {}
foreach check {max min} {
  foreach view_corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $view_corner] $check]]
    lappend figures [format "%s %s %.1f ps" [expr {$check eq "max" ? "setup" : "hold"}] $view_corner $slack]
  }
}
puts "eco slack after: [join $figures {, }]"
