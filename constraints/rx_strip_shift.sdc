source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the test muxes put scan_clk on every root, and scan_en selects the scan
# input of every flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks stop at the test muxes while shifting, so they are held low here.
set_case_analysis 0 [get_ports {core_clk apb_clk rx_clk_*}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays are derated by 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SCAN_CLK: ALL PORTS
# Every other port has a delay of half the shift period against scan_clk.
set scan_reference [at_mean_arrival scan_clk]
set data_inputs [concat [get_ports {scan_in[*] phy_*}] [get_ports {xb_* apb_p*} -filter "direction == input"]]
set_input_delay {*}$scan_reference -max 5000 $data_inputs
set_input_delay {*}$scan_reference -min 0 $data_inputs
set_output_delay {*}$scan_reference -max 5000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# FUNCTIONAL OUTPUTS
# The xb_, tx_ and apb_p outputs are launched by chain flops that shift pattern data, and
# nothing captures them while every block that receives them holds its scan enable at 1.
# They are not timed in this mode, which rests on that condition. scan_out stays timed.
set_false_path -to [get_ports {xb_* tx_* apb_p*} -filter "direction == output"]

# ASYNCHRONOUS RESETS
# The partitions' rx resets are held inactive while shifting, because they reach only
# the synchronizers inside the partitions and the top has no register behind them.
set_case_analysis 1 [get_ports rx_rst_n_*]

# The other reset pins are raw and enter only through synchronizers, so they are
# bounded and have no hold check in this mode too.
set reset_inputs [get_ports {core_rst_n apb_rst_n}]
set_input_delay -clock scan_clk 0 $reset_inputs
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# APB BRIDGE AND SYNCHRONIZERS
# While shifting, both sides of the bridge take scan_clk, through trees that differ by
# several hundred ps. With scan_en held at 1 every flop loads SI, so the D pins of the
# words that cross the bridge and of the synchronizers' first stages capture nothing. The
# kit's scan flop checks D whatever SE is, so those hold checks are taken out here. Setup
# stays timed on the shift period, and so does every SI path.
set bridge_apb_side [get_cells {u_apb_bridge.held_live$* u_apb_bridge.held_write$* u_apb_bridge.held_addr* u_apb_bridge.held_wdata* u_apb_bridge.held_strb* u_apb_bridge.req_toggle$*}]
set bridge_core_side [get_pins {u_apb_bridge.request_live*/D u_apb_bridge.req_write*/D u_apb_bridge.req_addr*/D u_apb_bridge.req_wdata*/D u_apb_bridge.req_strb*/D u_apb_bridge.u_req_sync.meta*/D}]
set_false_path -hold -from $bridge_apb_side -to $bridge_core_side
set bridge_core_launch [get_cells {u_apb_bridge.held_rdata* u_apb_bridge.held_err* u_apb_bridge.ack_toggle$*}]
set bridge_apb_capture [get_pins {u_apb_bridge.apb_prdata*/D u_apb_bridge.apb_pslverr*/D u_apb_bridge.u_ack_sync.meta*/D}]
set_false_path -hold -from $bridge_core_launch -to $bridge_apb_capture
set_false_path -hold -to [get_pins u_apb_bridge.u_core_rst_sync.meta*/D]

# FUNCTIONAL INPUTS
# The xb_ and apb_p inputs come from blocks whose chain flops shift pattern data, and
# every scan flop of the top that they reach loads SI while scan_en is 1. The kit's scan
# flop checks D whatever SE is, so the paths from these inputs to the scan flops' D pins
# capture nothing in this mode and are not timed, as the functional outputs above are
# not. Their paths to every other pin stay timed, and so do every SI path and every path
# from scan_in. The synthesized netlist holds no scan flop yet, so there it has no pin.
set functional_inputs [get_ports {xb_* apb_p*} -filter "direction == input"]
set scan_flop_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"]
if {[llength $scan_flop_data] > 0} { set_false_path -from $functional_inputs -to $scan_flop_data }
