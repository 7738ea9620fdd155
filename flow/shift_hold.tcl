source flow/$::env(LEVEL).tcl
set corners $repair_corners
source flow/kit.tcl
set output $build_root/$design

# SHIFT-MODE HOLD
# The global-route stage repairs with the functional constraints, where scan_en holds
# every D input and the test muxes select the functional clocks. In shift mode every
# flop is on scan_clk, whose mean arrival is earlier, so an input port that feeds a D
# pin directly can miss hold there alone. This stage repairs hold with the shift
# constraints on the global-routed database.
read_db $output/global_routed.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
read_constraints $sdc_shift
estimate_parasitics -global_routing
puts "shift mode before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count $report_endpoints -endpoint_path_count 1 -format end

# The PHY inputs reach only the capture flops, through the delay cells that the tree
# stage matched for hold at the PHY's own window, and in this mode scan_en holds those
# flops on their scan inputs. The tree stage keeps every net on those paths out of
# repair, so that no bit of a lane is set apart from the others, and the flag is
# cleared once this last repair is done.
set phy_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend phy_nets $net
  }
}
puts "[llength $phy_nets] nets from the PHY inputs to the capture flops kept out of the repair"
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers \
  -max_utilization $repair_utilization
foreach net $phy_nets {
  $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output/congestion_shift_hold.rpt
check_placement -verbose
estimate_parasitics -global_routing
puts "shift mode after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

report_design_area

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} {
  write_db $output/shift_hold_failed.odb
  error [format "shift-mode hold %.1f ps after repair" $hold]
}

# The functional timing of this database is reported at each corner in sessions of
# their own (shift_held.SS.timing and shift_held.FF.timing), since one session can't
# drop the shift constraints again.
write_db $output/shift_held.odb
