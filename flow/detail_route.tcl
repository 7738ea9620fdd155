source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set output $build_root/$design

# The partition routes from its shift-mode hold repair, the top from global routing.
read_db $output/$::env(ROUTE_FROM).odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $output/route_drc.rpt -output_maze $output/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $output/route_drc.rpt]} {
  set report [open $output/route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "router violations $violations"

# ANTENNAS
check_antennas -report_file $output/antenna.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $output/routed.odb
