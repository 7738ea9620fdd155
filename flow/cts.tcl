source flow/$::env(LEVEL).tcl
set corners $repair_corners
source flow/kit.tcl
set output $build_root/$design

read_db $output/placed.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu 0.5]

proc row_of {y} {
  global core row_pitch
  return [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
}

# CAPTURE FLOPS OFF THE TREE
# The builder would buffer a hand-made branch again, so the capture flops are taken off
# their clock net while the tree is built, and hung on their own branch after it. The
# test mux moves beside the clock pin first, so that the tree starts there.
set capture_flops {}
if {[info exists capture_driver]} {
  set column_east 0
  foreach group $capture_groups {
    set flops {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $group $name] && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
      }
    }
    if {[llength $flops] == 0} {
      error "no capture flop matches $group"
    }
    foreach flop $flops {
      [$flop findITerm CLK] disconnect
    }
    lappend capture_flops $flops
  }

  set mux [$block findInst $capture_driver]
  $mux swapMaster [$db findMaster $capture_driver_master]
  set pin [[$block findBTerm [[[$mux findITerm A1] getNet] getName]] getBBox]
  set pin_row [row_of [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  $mux setLocation [expr {$column_east + $gap}] $pin_row
  $mux setPlacementStatus PLACED
  set capture_net [[$mux findITerm Y] getNet]
}

# CLOCK GATE SPLIT
# Every copy of a gate drives at most gate_split_size flops, without a tree of its own.
split_clock_gates $clock_gate_pattern $clock_gate_master $gate_split_size
global_connect
detailed_placement
if {[info exists mux]} {
  $mux setPlacementStatus FIRM
}

# CLOCK TREE
# The gated nets get no tree of their own, since each gate copy drives its flops directly.
repair_clock_inverters
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter -repair_clock_nets

# The builder puts a buffer of one load between the root and the register tree when
# gates share the root, which leaves the registers a stage behind the gated flops. It
# is taken out on the roots named.
foreach root $unbuffered_register_roots {
  set root_net [$block findNet $root]
  foreach iterm [$root_net getITerms] {
    set buffer [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set tree_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach load [$tree_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $root_net
    puts "removed [$buffer getName] ahead of [[$load getInst] getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tree_net
  }
}

# CAPTURE BRANCH
# One buffer beside the test mux, and one at the middle of each lane's column, just
# east of its flops.
if {[info exists capture_driver]} {
  set buffer_master [$db findMaster $capture_buffer]
  set trunk [odb::dbInst_create $block [$db findMaster $capture_trunk_buffer] capture_clk_buf]
  $trunk setLocation [expr {[[$mux getBBox] xMax] + $gap}] $pin_row
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $capture_net
  set trunk_net [odb::dbNet_create $block capture_clk]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  set branch_cells [list $trunk]

  set lane 0
  foreach flops $capture_flops {
    set low [[$block getDieArea] yMax]
    set high 0
    foreach flop $flops {
      set low [expr {min($low, [[$flop getBBox] yMin])}]
      set high [expr {max($high, [[$flop getBBox] yMax])}]
    }
    set leaf [odb::dbInst_create $block $buffer_master capture_clk_buf_$lane]
    $leaf setLocation [expr {$column_east + $gap}] [row_of [expr {($low + $high) / 2}]]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create $block capture_clk_$lane]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf_net
    }
    lappend branch_cells $leaf
    puts "capture branch $lane: [llength $flops] flops on [$leaf_net getName]"
    incr lane
  }
}

# LEGALIZATION
global_connect
detailed_placement
if {[info exists branch_cells]} {
  foreach inst $branch_cells {
    $inst setPlacementStatus FIRM
  }
}
check_placement -verbose

# PROPAGATED CLOCKS AND PORT BUDGETS
# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# PHY HOLD
# The capture branch leaves hold at the PHY pins short at both corners. Every data bit
# gets the same delay cells beside its capture flop rather than what hold repair would
# choose, so that the spread of data delay less clock latency stays within a lane's
# limit. The cells are kept out of repair.
if {[info exists capture_delay_cells]} {
  set delay_cells {}
  foreach flops $capture_flops {
    foreach flop $flops {
      lassign [[$flop findITerm D] getAvgXY] found x y
      foreach cell $capture_delay_cells {
        set name capture_hold_[llength $delay_cells]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$flop getName]/D] \
          -location [list [ord::dbu_to_microns [expr {$column_east + $gap}]] [ord::dbu_to_microns $y]] \
          -buffer_name $name -net_name ${name}_net
        lappend delay_cells [[[[$flop findITerm D] getNet] getFirstOutput] getInst]
      }
    }
  }
  global_connect
  detailed_placement
  foreach inst $delay_cells {
    $inst setPlacementStatus FIRM
  }
  set_dont_touch [get_cells [lmap inst $delay_cells {$inst getName}]]
  puts "[llength $delay_cells] capture delay cells: $capture_delay_cells on each flop"

  # Hold repair on estimated parasitics reads the PHY paths within a picosecond of its
  # margin and buffered all but one of them, which set that bit 28 ps apart from its
  # lane. Every net from a PHY input to its capture flop is therefore kept out of repair
  # too. The flag stays in the database through the global-route repair, and the
  # shift-mode hold stage clears it once it has repaired.
  set phy_nets {}
  foreach bterm [$block getBTerms] {
    if {![string match phy_* [$bterm getName]]} {
      continue
    }
    set front [list [$bterm getNet]]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      lappend phy_nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
          continue
        }
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend front [$pin getNet]
          }
        }
      }
    }
  }
  foreach net $phy_nets {
    $net setDoNotTouch 1
  }
  puts "[llength $phy_nets] nets from the PHY inputs to the capture flops kept out of repair"
  estimate_parasitics -placement
}

# REPAIR
# Setup is repaired at SS and hold at FF in one session, so that no hold buffer takes
# setup slack that the slow corner needs.
repair_design_rules
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes \
  -max_utilization $repair_utilization
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers \
  -max_utilization $repair_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING AFTER REPAIR
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $output/cts.odb
