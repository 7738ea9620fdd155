source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set output $build_root/$design

read_db $output/$::env(FINAL_FROM).odb

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $output/final.odb
write_def $output/final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $output/final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/final.spef
