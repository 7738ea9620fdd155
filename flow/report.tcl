source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set output $build_root/$design
set stage $::env(STAGE)

read_db $output/$stage.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS
# Estimates from placement after the tree, from the global routes after global routing,
# and extracted ones for the routed database. They are made again after the SDC, whose
# loads are otherwise left out.
proc parasitics {stage} {
  switch $stage {
    cts { estimate_parasitics -placement }
    global_routed -
    shift_held { estimate_parasitics -global_routing }
    default { read_spef $::output/final.spef }
  }
}
parasitics $stage
set ::clock_tree_built 1
read_constraints $sdc_func
parasitics $stage

# SLACK
puts "timing of $stage at $corner"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCKS
foreach clock [all_clocks] {
  report_clock_latency -clocks $clock -digits 1
}

# CAPTURE SKEW
# For each PHY capture flop, the latest data arrival at D less the clock arrival at CLK,
# with their spread in every group and over all of them.
if {[info exists capture_groups]} {
  set block [ord::get_db_block]
  set all {}
  set lane 0
  foreach group $capture_groups {
    set values {}
    foreach inst [$block getInsts] {
      if {![regexp $group [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set name [$inst getName]
      set data [get_property [get_pins $name/D] arrival_max_rise]
      set clock [get_property [get_pins $name/CLK] arrival_max_rise]
      lappend values [expr {$data - $clock}]
    }
    set values [lsort -real $values]
    lappend all {*}$values
    puts [format "capture skew lane %d: %d flops, data less clock from %.1f to %.1f ps, spread %.1f ps" \
      $lane [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    incr lane
  }
  set all [lsort -real $all]
  puts [format "capture skew port: %d flops, spread %.1f ps" [llength $all] [expr {[lindex $all end] - [lindex $all 0]}]]
}
