set design rx_strip

# SYNTHESIS
set blackboxes {rx_port}
set blackbox_parameters {DESC_ENTRIES}         ;# left at their defaults in every instance
set keep_modules {clk_gate clk_mux rst_sync sync_2ff sram_256x256}
set vt_flavors {LVT RVT SLVT}                  ;# the first gives the flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set clock_period 1000

# SCAN REPLACEMENT
set plain_flop DFFHQNx1                        ;# every flop of the synthesized netlist
set scan_flop SDFHx1

# CONSTRAINTS
set sdc_func constraints/rx_strip_func.sdc
set sdc_shift constraints/rx_strip_shift.sdc

# FLOORPLAN
set ports 8
set die_width 153.0                            ;# partition 75.60, halo 1, top channel 41.38, SRAM 33.25, gap 1.75
set core_margin 0.27                           ;# keeps the rails' ends and their vias inside the outline
set north_cap_height 24.0
set partition_channel 4.0                      ;# between partitions, under the 10 um limit
set partition_halo 1.0
set sram_master fakeram7_256x256
set sram_port_pattern {(\d+)}                  ;# first number in an SRAM's instance name
set sram_east_gap 1.75
set sram_halo 2.0
set tap_distance 25

# POWER GRID
set supply_pin_layer M9

# PLACEMENT
set straight_ports {phy_* rx_clk_* rx_rst_n_*}  ;# wired straight into a partition's pins
set place_density 0.55
set min_routing_layer M2
set max_routing_layer M7

# SCAN CHAINS
# Chain p runs through partition p (joined in the RTL) and on through the top's core_clk
# flops, cut by location from the north cap down the top channel. The APB side of the
# register bridge joins chain 0 behind a lockup latch, ahead of its core_clk flops, so
# that every chain ends on a core_clk flop at the leaves' mean arrival. The APB flops
# sit on a short tree of their own, and scan_out[0] missed hold by 277 ps in shift mode
# when they ended the chain.
set scan_chains {
  0 {u_apb_clk_mux.u_mux u_core_clk_mux.u_mux}
  1 u_core_clk_mux.u_mux
  2 u_core_clk_mux.u_mux
  3 u_core_clk_mux.u_mux
  4 u_core_clk_mux.u_mux
  5 u_core_clk_mux.u_mux
  6 u_core_clk_mux.u_mux
  7 u_core_clk_mux.u_mux
}
set scan_order gate_groups                     ;# gate groups over each port's slot
set scan_gate_tile 5.0                         ;# um, for scan_order tiles
set scan_out_lockup 0                          ;# a latch would give scan_out half the cycle in func mode
set scan_band 2.7                              ;# ten rows to a band of the serpentine
set synchronizer_first_stages {*sync*.meta*}

# REPAIR AND REPORTS
set max_fanout 24
set repair_design_margin 10                    ;# percent of the slew and load limits
set repair_setup_margin 20                     ;# ps
set max_wire_length 200                        ;# um, repeaters on longer nets
set repair_passes 100
set repair_utilization 90
set report_endpoints 20

# CLOCK TREE
# Clock nets route on M5 to M7 and are estimated with M7's resistance. The trunk's own
# rule, repeaters and spacing are set with the tree stage.
set clock_wire_layer M7
set min_clock_layer M5
set macro_clock_master BUFx16f_ASAP7_75t_SL
set leaf_root_master BUFx12f_ASAP7_75t_SL
set leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} ;# SLVT, since every leaf adds to the insertion
set delay_master BUFx2_ASAP7_75t_L               ;# chained ahead of early leaves and the macros
set partition_clock_latency 154.0              ;# ps, mean core_clk insertion inside the routed partition at SS
set sram_clock_lead 10.0                       ;# ps, SRAM clock ahead of the flops that write it
# On the routed strip the partitions' registers arrived after the top's leaves that the
# tree stage had balanced them to (partitions from 543.3 ps, the top's latest register
# 562.1 ps), and with the SRAM clocks 40 ps ahead the skew over every sink was 122.5 ps
# against 100 (run record "Trunk on M7 and the routed top's ECO"). The SRAM lead is cut
# to 10 ps and the partition pins are clocked 10 ps earlier than their leaf's mean less
# the partition's own insertion.
set partition_clock_advance 10.0               ;# ps
set repair_hold_margin 10                      ;# ps
set clock_gate_pattern ICG*
set clock_gate_master ICGx4_ASAP7_75t_L
set gate_split_size 16                         ;# flops behind one copy of a clock gate
set clock_gate_cluster_size 12                 ;# gate copies on one buffer
set clock_gate_cluster_diameter 60             ;# um

# REPAIR AFTER THE TREE
set repair_corners {SS FF}
set repair_hold_buffers 30                     ;# percent of the instances
# The kit's hold cells (HB*), which the flow's dont_use list bars with every *xp* cell,
# serve hold repair alone: each gives a longer delay for its area than the BUFx2 chains,
# and the SRAM inputs need more of it with the shorter SRAM lead.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set min_clock_routing_layer $min_clock_layer

# GLOBAL ROUTE
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_slack_floor -20                      ;# ps, setup or hold, below which detailed routing waits

# FILL
set fill_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}                                              ;# one pair a threshold voltage, for each implant
