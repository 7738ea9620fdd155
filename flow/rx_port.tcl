set design rx_port

# SYNTHESIS
set blackboxes {}
set blackbox_parameters {}
set keep_modules {clk_gate clk_mux rst_sync sync_2ff}
set vt_flavors {LVT RVT SLVT}                  ;# the first gives the flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_period 1000

# SCAN REPLACEMENT
set plain_flop DFFHQNx1                        ;# every flop of the synthesized netlist
set scan_flop SDFHx1

# CONSTRAINTS
set sdc_func constraints/rx_port_func.sdc
set sdc_shift constraints/rx_port_shift.sdc

# FLOORPLAN
# The height is set for the strip's ratio: eight partitions of 115.02 um with 4 um channels
# under a 24 um north cap make the strip 976.16 um tall, 6.38 times its 153 um width. The
# width follows the routed cells at 58%: the 4,980.3 um2 of the last route need 75.01 um of
# a core 114.48 um tall, which with the margins rounds up to 1,400 sites of 0.054 um.
set partition_height 115.02
set partition_width_min 75.600                 ;# the scan netlist alone would give a narrower outline
set core_margin 0.27                           ;# keeps the rails' ends and their vias inside the outline
set utilization 0.58
set tap_distance 25
set pin_layer M4

# POWER GRID
set supply_pin_layer M6

# PLACEMENT
set place_density 0.66
set min_routing_layer M2
set max_routing_layer M6

# SCAN CHAINS
# Chain 0 takes every flop behind the rx_clk test mux, chain 1 every flop on core_clk. Each
# ends on a lockup latch, because the top joins them to each other and to its own flops.
set scan_chains {0 u_rx_clk_mux.u_mux 1 core_clk}
set scan_out_lockup 1
set scan_band 2.7                              ;# ten rows to a band of the serpentine
set synchronizer_first_stages {*sync*.meta*}

# REPAIR AND REPORTS
set max_fanout 24
set repair_design_margin 25                    ;# percent; routed scan_mode nets came out 18% over their estimate
set repair_setup_margin 20                     ;# ps
set repair_passes 100
set repair_utilization 75
set report_endpoints 20

# CLOCK TREE
set clock_wire_layer M5
set min_clock_routing_layer M4
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 40                  ;# um
set clock_gate_cluster_size 12                 ;# gate copies on one buffer, a level fewer than the default 4
set clock_gate_cluster_diameter 60             ;# um
set clock_nets {core_clk rx_clk_root}
set unbuffered_register_roots {core_clk}       ;# rx_clk's few free flops are early enough
set clock_gate_pattern ICG*
set clock_gate_master ICGx4_ASAP7_75t_L
set gate_split_size 16                         ;# flops behind one copy of a clock gate

# The PHY capture flops are kept off the built rx_clk tree and hang on a branch of their
# own: one buffer beside the test mux and one beside each lane's column. Each group is
# a regular expression over the flop names.
set capture_driver u_rx_clk_mux.u_mux
set capture_driver_master AO22x2_ASAP7_75t_L    ;# the mux's own cell in LVT
set capture_groups {
  {^u_lane_capture\.g_lane\[0\]\.}
  {^u_lane_capture\.(g_lane\[1\]\.|cap_link_up)}
  {^u_lane_capture\.g_lane\[2\]\.}
  {^u_lane_capture\.g_lane\[3\]\.}
}
set capture_buffer BUFx12f_ASAP7_75t_L
set capture_trunk_buffer BUFx3_ASAP7_75t_L      ;# slower, to bring the capture flops within the port-skew window of the rx_clk mean
set capture_delay_cells {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}  ;# in series, for hold at the PHY pins behind the slower trunk

# REPAIR AFTER THE TREE
set repair_corners {SS FF}
set repair_hold_margin 15                      ;# ps; flat timing and sign-off read block hold up to 11 ps worse
set repair_hold_buffers 30                     ;# percent of the instances, for the scan paths

# GLOBAL ROUTE
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set route_slack_floor -20                      ;# ps, setup or hold, below which detailed routing waits

# FILL
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}                                              ;# one pair a threshold voltage, for each implant
