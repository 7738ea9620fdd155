source flow/$::env(LEVEL).tcl
set corners $repair_corners
source flow/kit.tcl
set output $build_root/$design

read_db $output/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow stops the stage, with the congestion report and the database kept.
if {[catch {global_route -congestion_report_file $output/congestion.rpt -congestion_iterations 50 -verbose} message]} {
  write_db $output/global_route_failed.odb
  error $message
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
repair_design_rules
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes \
  -max_utilization $repair_utilization
hold_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# TIMING AFTER REPAIR
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Detailed routing takes most of the run, so it starts only from a database whose
# setup and hold are within reach of sign-off.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < $route_slack_floor || $hold < $route_slack_floor} {
  write_db $output/global_route_failed.odb
  error [format "worst setup %.1f ps and hold %.1f ps, below %.1f ps" $setup $hold $route_slack_floor]
}

write_db $output/global_routed.odb
