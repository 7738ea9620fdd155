source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
for {set p 0} {$p < 8} {incr p} {
  create_clock -name rx_clk_$p -period 1000 [get_ports rx_clk_$p]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the test muxes select the functional clocks, and every flop loads its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held low outside test.
set_case_analysis 0 [get_ports scan_clk]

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

# RX_CLK_P: PHY INTERFACES
# Data is valid from 80 ps to 450 ps after each port's rx_clk edge at the pins, so the
# delay counts from the clock pin and not from the mean register arrival.
for {set p 0} {$p < 8} {incr p} {
  set phy_inputs [get_ports [list phy_data_$p\[*\] phy_valid_$p\[*\] phy_block_start_$p\[*\] phy_sync_hdr_$p\[*\] phy_link_up_$p]]
  set_input_delay -clock rx_clk_$p -max 450 $phy_inputs
  set_input_delay -clock rx_clk_$p -min 80 $phy_inputs
}

# CORE_CLK: CROSSBAR EGRESS AND GRANTS
set core_reference [at_mean_arrival core_clk]
set_output_delay {*}$core_reference -max 400 [get_ports xb_* -filter "direction == output"]
set_output_delay {*}$core_reference -min 0 [get_ports xb_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 450 [get_ports xb_* -filter "direction == input"]
set_input_delay {*}$core_reference -min 0 [get_ports xb_* -filter "direction == input"]

# CORE_CLK: TRANSMITTER REQUESTS
set_output_delay {*}$core_reference -max 550 [get_ports tx_*]
set_output_delay {*}$core_reference -min 0 [get_ports tx_*]

# CORE_CLK: SCAN PORTS
# The scan ports carry shift data only, and nothing samples them in this mode, so they
# keep 50 ps outside and nearly the whole cycle here; the shift mode times them against
# scan_clk. Each scan_in[p] enters partition p's rx_clk chain straight from the north
# edge, up to 900 um away, so it is timed on that partition's rx_clk and not on core_clk.
# The top has no rx_clk register of its own, so the mean arrival is the clock pin's.
# Each scan_out[p] leaves a core_clk flop of the top.
for {set p 0} {$p < 8} {incr p} {
  set rx_reference [at_mean_arrival rx_clk_$p]
  set_input_delay {*}$rx_reference -max 50 [get_ports "scan_in\[$p\]"]
  set_input_delay {*}$rx_reference -min 0 [get_ports "scan_in\[$p\]"]
}
set_output_delay {*}$core_reference -max 50 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# APB_CLK: REGISTER PORT
set apb_reference [at_mean_arrival apb_clk]
set_input_delay {*}$apb_reference -max 4500 [get_ports apb_p* -filter "direction == input"]
set_input_delay {*}$apb_reference -min 0 [get_ports apb_p* -filter "direction == input"]
set_output_delay {*}$apb_reference -max 4500 [get_ports apb_p* -filter "direction == output"]
set_output_delay {*}$apb_reference -min 0 [get_ports apb_p* -filter "direction == output"]

# CROSSINGS
# apb_clk and core_clk are asynchronous. The bridge moves requests and responses by toggle
# handshake through two-flop synchronizers, and its data is held stable until the toggle
# has crossed, so the paths are bounded to one core period, not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# The synchronized core reset enters each partition's rx_clk synchronizers, and chain p
# leaves partition p's rx_clk flops at scan_out[0] and returns through the top to the
# partition's core_clk flops at scan_in[1]. Both are bounded like the partition's own
# crossings and not timed as paths of one clock.
for {set p 0} {$p < 8} {incr p} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk_$p]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk_$p] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk_$p]
  set_false_path -hold -from [get_clocks rx_clk_$p] -to [get_clocks core_clk]
}

# ASYNCHRONOUS RESETS
# The reset pins are raw and enter only through synchronizers (each rx_rst_n_p inside its
# partition), so each is launched on its synchronizer's clock, bounded, and has no hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
for {set p 0} {$p < 8} {incr p} {
  set_input_delay -clock rx_clk_$p 0 [get_ports rx_rst_n_$p]
}
set reset_inputs [get_ports {core_rst_n apb_rst_n rx_rst_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
