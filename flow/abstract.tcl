source flow/rx_port.tcl
source flow/kit.tcl
set output $build_root/rx_port

read_db $output/final.odb
read_spef $output/final.spef
set ::clock_tree_built 1
set views_without_drivers 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_constraints [set sdc_$mode]

# SHIFT CLOCKS
# The shift constraints put scan_clk on both clock pins as one clock, and the timing model
# gives every arc of a clock to each of its pins, with the worse of the two trees. Here each
# pin gets a clock of its own with the same waveform, so every arc keeps to the pin whose
# tree it passes.
if {$mode eq "shift"} {
  set period [get_property [get_clocks scan_clk] period]
  create_clock -name scan_clk -period $period [get_ports scan_clk]
  create_clock -name scan_clk_core -period $period [get_ports core_clk]
  set_propagated_clock [all_clocks]
}

# The loads that the SDC sets are timed only once the parasitics are read again.
read_spef $output/final.spef

# TIMING MODEL
# The model takes the clock's source latency into its arcs, so none is set here. Shift-mode
# views keep the cell name rx_port and take the mode into their library and file names.
set_clock_latency -source 0 [all_clocks]
set view [expr {$mode eq "func" ? "rx_port_$corner" : "rx_port_${mode}_$corner"}]
set views [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : $output}]
write_timing_model -library_name $view -cell_name rx_port $views/$view.lib

# ABSTRACT
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rx_port.lef
}
