source flow/$::env(LEVEL).tcl
set corners {SS TT FF}
source flow/kit.tcl
set output $build_root/$design
set mode $::env(MODE)

# DATABASE AND PARASITICS
read_db $output/final.odb
foreach view_corner $corners {
  read_spef -corner $view_corner $output/final.spef
}

# CONSTRAINTS
# All three corners are loaded, so that each at_mean_arrival reference is the register
# nearest the mean at every corner and not at the slow one alone.
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
write_sdc -no_timestamp $::env(SDC)
puts "wrote $::env(SDC) for $design in mode $mode"
