source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set output $build_root/$design
set views $::env(VIEWS)

read_db $output/final.odb
read_spef $output/final.spef

# CONSTRAINTS
# write_timing_model would count the input ports' driving cell into every arc, the clock
# ports' too, so the model's constraints are read without set_driving_cell.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints [set sdc_func]
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# The loads that the SDC sets are timed only once the parasitics are read again.
read_spef $output/final.spef

# TIMING MODEL
# The model takes the clock's source latency into its arcs, so none is set here.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
