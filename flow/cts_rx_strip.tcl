source flow/rx_strip.tcl
set corners $repair_corners
source flow/kit.tcl
source flow/repair_margins.tcl
set output $build_root/rx_strip

read_db $output/placed.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]

proc center_y {inst} {
  set box [$inst getBBox]
  return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CORE_CLK ROOT
# The test mux's output drives every core_clk sink before the tree is built.
set root_net [[[$block findInst u_port_0] findITerm core_clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "OUTPUT"} {
    lappend sinks $iterm
  }
}
set root_inst [[$root_net getFirstOutput] getInst]
lassign [$root_inst getLocation] root_x root_y
puts "core_clk root [$root_net getName] at [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] um, [llength $sinks] sinks"

# TAP HEIGHTS
# Each port's tap stands in the top channel at the middle of its partition.
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set cap_bottom [expr {$die_height - $north_cap_height}]
set partition_east 0
for {set port 0} {$port < $ports} {incr port} {
  set partition [$block findInst u_port_$port]
  dict set tap_y $port [center_y $partition]
  set partition_east [ord::dbu_to_microns [[$partition getBBox] xMax]]
}
set sram_west [ord::dbu_to_microns [$die xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set sram_west [expr {min($sram_west, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set trunk_x [expr {($partition_east + $sram_west) / 2}]

# TRUNK SETTINGS
# The core_clk trunk runs down the middle of the top channel at four times the width and
# twice the spacing of M7, with a repeater wherever a run would exceed trunk_segment
# (um). The kit's extraction gives M7 the same resistance at every width, so the rule
# gains by its lower capacitance alone. Repeated runs extract at 29.6 ps per 100 um
# with BUFx12f_SL every 150 or 200 um, against 34.1 with BUFx12f_L and 35.4 with
# BUFx16f_L (scripts/measure_trunk.tcl). A branching buffer drives two runs, so it
# takes the next size up.
set trunk_master BUFx12f_ASAP7_75t_SL
set branch_master BUFx16f_ASAP7_75t_SL
set tap_master BUFx24_ASAP7_75t_SL             ;# up to 13 branch roots at port 0's tap
set trunk_segment 200.0
set trunk_ohms_per_um 13.2                     ;# fitted to the extraction of the rule
set trunk_femtofarads_per_um 0.117
set root_mux_master AO22x2_ASAP7_75t_SL

# TRUNK
# A buffer is placed at each branching point and repeaters split every longer run into
# equal pieces, so each of the eight paths from the root to a tap has the same buffers
# and the same length of wire.
set trunk_nets {}
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc add_run {name input_net x y_from y_to end_master} {
  global trunk_master trunk_segment trunk_nets
  set length [expr {abs($y_to - $y_from)}]
  set pieces [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set net $input_net
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set y [expr {$y_from + ($y_to - $y_from) * $piece / $pieces}]
    set suffix [expr {$piece == $pieces ? "" : "_repeater_$piece"}]
    set master [expr {$piece == $pieces ? $end_master : $trunk_master}]
    set net [add_clock_buffer $name$suffix $master $x $y $net]
    lappend trunk_nets $net
  }
  return $net
}

proc middle {ports} {
  global tap_y
  set sum 0.0
  foreach port $ports {
    set sum [expr {$sum + [dict get $tap_y $port]}]
  }
  return [expr {$sum / [llength $ports]}]
}

# TEST MUX AND ROOT
# The mux's own delay was a third of the root stage, so it takes the SLVT cell, and
# the root buffer stands beside it at the pin, where the trunk starts.
set mux [$block findInst u_core_clk_mux.u_mux]
replace_cell [get_cells u_core_clk_mux.u_mux] $root_mux_master
lassign [$mux getLocation] mux_x mux_y
set root_x_um [ord::dbu_to_microns [expr {$mux_x + [[$mux getMaster] getWidth]}]]
set root_y_um [ord::dbu_to_microns $mux_y]

foreach iterm $sinks {
  $iterm disconnect
}
set root_out [add_clock_buffer clock_trunk_root $branch_master $root_x_um $root_y_um $root_net]
lappend trunk_nets $root_out
set all_ports {0 1 2 3 4 5 6 7}
set middle_net [add_run clock_trunk_middle $root_out $trunk_x $root_y_um [middle $all_ports] $branch_master]
foreach half {0 1} {
  set half_ports [lrange $all_ports [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [add_run clock_trunk_half_$half $middle_net $trunk_x [middle $all_ports] [middle $half_ports] \
    $branch_master]
  foreach pair {0 1} {
    set pair_ports [lrange $half_ports [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [add_run clock_trunk_pair_[lindex $pair_ports 0] $half_net $trunk_x [middle $half_ports] \
      [middle $pair_ports] $branch_master]
    foreach port $pair_ports {
      dict set tap_net $port [add_run clock_tap_$port $pair_net $trunk_x [middle $pair_ports] \
        [dict get $tap_y $port] $tap_master]
      dict set gate_tap_net $port [dict get $tap_net $port]
    }

    # The north cap's two roots and port 0's gate trees put 13 roots on port 0's tap, 15
    # ps later than the others, so its gate trees take a second tap buffer beside it.
    if {0 in $pair_ports} {
      lassign [[[[dict get $tap_net 0] getFirstOutput] getInst] getLocation] x y
      set gate_tap [add_clock_buffer clock_tap_0_gates $tap_master [ord::dbu_to_microns $x] \
        [expr {[ord::dbu_to_microns $y] - 1.0}] $pair_net]
      lappend trunk_nets $gate_tap
      dict set gate_tap_net 0 $gate_tap
    }
  }
}

# TAPS
# Each tap drives the root of the port's leaf tree in the channel, and one buffer each for
# the partition's core_clk pin and the SRAM's clock, which are delayed later to match the
# leaf. Port 0's tap also drives a leaf of its own for the north cap. The partition's
# buffer stands at its pin: from the trunk it drove 20 um of wire into the pin, and the
# partitions arrived up to 30 ps after the leaves' mean however short their delay chain.
set leaf_nets {}
for {set port 0} {$port < $ports} {incr port} {
  set y [dict get $tap_y $port]
  set tap [dict get $tap_net $port]
  lassign [[[$block findInst u_port_$port] findITerm core_clk] getAvgXY] found pin_x pin_y
  dict set partition_net $port [add_clock_buffer clock_partition_$port $macro_clock_master \
    [expr {[ord::dbu_to_microns $pin_x] + 2.0}] [ord::dbu_to_microns $pin_y] $tap]
  dict set sram_net $port [add_clock_buffer clock_sram_$port $macro_clock_master \
    [expr {$trunk_x - 2.0}] [expr {$y - 1.0}] $tap]
  dict set leaf_net $port [add_clock_buffer clock_leaf_$port $leaf_root_master \
    [expr {$trunk_x + 2.0}] $y $tap]
  lappend leaf_nets [dict get $leaf_net $port]
}
set cap_net [add_clock_buffer clock_leaf_cap $leaf_root_master \
  [expr {$trunk_x + 2.0}] [expr {$cap_bottom + $north_cap_height / 2.0}] [dict get $tap_net 0]]
dict set gate_tap_net cap [dict get $gate_tap_net 0]
lappend leaf_nets $cap_net

# SINKS
# Partitions and SRAMs take their port's own nets. Every other sink takes the leaf tree
# of the port beside it, or the north cap's.
set pitch [expr {([dict get $tap_y 0] - [dict get $tap_y [expr {$ports - 1}]]) / ($ports - 1)}]
set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "rx_port" || $master eq $sram_master} {
    regexp $sram_port_pattern [$inst getName] -> port
    set net [dict get [expr {$master eq "rx_port" ? $partition_net : $sram_net}] $port]
    $iterm connect $net
    dict incr counts [$net getName]
    continue
  }
  set y [center_y $inst]
  if {$y > $cap_bottom} {
    $iterm connect $cap_net
    dict incr counts [$cap_net getName]
    continue
  }
  set port [expr {int(round(([dict get $tap_y 0] - $y) / $pitch))}]
  set port [expr {min(max($port, 0), $ports - 1)}]
  $iterm connect [dict get $leaf_net $port]
  dict incr counts [[dict get $leaf_net $port] getName]
}
dict for {name count} $counts {
  puts "clock sinks $name: $count"
}

# SCAN CLOCK TO THE PARTITIONS
# In shift mode a partition's rx_clk flops take scan_clk from its own scan_clk pin,
# while its core_clk flops take it through the core_clk trunk. Placement buffered
# scan_clk as a constant net, with one buffer for ports 3 to 7 over 490 um, which brought
# it to port 7 about 1.5 ns late. The pins are fed instead by a second trunk beside the
# first, with the same runs and repeaters, so that they arrive with the core_clk taps.
proc prune_buffers {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set scan_pins {}
for {set port 0} {$port < $ports} {incr port} {
  set iterm [[$block findInst u_port_$port] findITerm scan_clk]
  set net [$iterm getNet]
  $iterm disconnect
  prune_buffers $net
  dict set scan_pins $port $iterm
}
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_x [expr {$trunk_x + 4.0}]
set scan_root [add_clock_buffer scan_trunk_root $branch_master $scan_x $root_y_um $scan_net]
lappend trunk_nets $scan_root
set middle_net [add_run scan_trunk_middle $scan_root $scan_x $root_y_um [middle $all_ports] $branch_master]
foreach half {0 1} {
  set half_ports [lrange $all_ports [expr {4 * $half}] [expr {4 * $half + 3}]]
  set half_net [add_run scan_trunk_half_$half $middle_net $scan_x [middle $all_ports] [middle $half_ports] \
    $branch_master]
  foreach pair {0 1} {
    set pair_ports [lrange $half_ports [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set pair_net [add_run scan_trunk_pair_[lindex $pair_ports 0] $half_net $scan_x [middle $half_ports] \
      [middle $pair_ports] $branch_master]
    foreach port $pair_ports {
      set tap [add_run scan_tap_$port $pair_net $scan_x [middle $pair_ports] [dict get $tap_y $port] $tap_master]
      [dict get $scan_pins $port] connect $tap
    }
  }
}
puts "scan_clk trunk to [dict size $scan_pins] partition pins"

# TRUNK RULE
# The rule is given on M7 alone. On every layer its wide via stacks at the repeater pins
# break M4's rectangle-only rule, which the router then fails to repair.
# The width is an odd multiple of M7's minimum, as the kit's M7.W.3 asks; at four times
# it the routed trunk broke that rule at ten places.
create_ndr -name clock_trunk -width {M7 *5} -spacing {M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TRUNK PARASITICS
# The placement estimate knows no non-default rule, and reads the trunk at M7's default
# width and spacing. Each trunk net is given a pi model and Elmore delays from its length
# and the rule's resistance and capacitance per um after every estimate, so the trunk
# reads as its extraction does.
proc input_capacitance {iterm} {
  set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  return [get_property $lib_pin capacitance]
}

proc estimate_clock_parasitics {} {
  global trunk_nets trunk_ohms_per_um trunk_femtofarads_per_um
  estimate_parasitics -placement
  set ohms [expr {$trunk_ohms_per_um / 1000.0}]
  foreach net $trunk_nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    set wire 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set length [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
        lappend loads [list $iterm $length]
        set wire [expr {$wire + $length}]
      }
    }
    set driver_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set half [expr {$trunk_femtofarads_per_um * $wire / 2.0}]
    set resistance [expr {$ohms * $wire / [llength $loads] / [llength $loads]}]
    sta::set_pi_model $driver_pin [expr {max($half, 1e-3)}] [expr {max($resistance, 1e-6)}] [expr {max($half, 1e-3)}]
    foreach load $loads {
      lassign $load iterm length
      set elmore [expr {$ohms * $length * ($trunk_femtofarads_per_um * $length / 2.0 + [input_capacitance $iterm])}]
      sta::set_elmore $driver_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {max($elmore, 1e-3)}]
    }
  }
}

# LEAF TREES
# The gates are split first, so only the leaf nets and the APB clock need a tree.
split_clock_gates $clock_gate_pattern $clock_gate_master $gate_split_size

# GATE BRANCHES
# The gate copies of each leaf hang on trees of their own from the tap, at most
# gate_tree_size copies to a tree, taken in bands from north to south. On the leaf's
# tree they arrived with the free registers, and their registers a gate and a gated net
# later. One tree for all 420 copies of port 0 reached 255 ps from its root, and every
# other root was padded to it, so the copies are split until no tree is that deep.
# The roots are balanced once the trees are built.
set gate_tree_size 45
set gate_nets {}
foreach net $leaf_nets {
  set root [[$net getFirstOutput] getInst]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $clock_gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend gates [list $y $iterm]
    }
  }
  if {[llength $gates] == 0} {
    continue
  }
  set gates [lsort -integer -decreasing -index 0 $gates]
  set parts [expr {int(ceil([llength $gates] / double($gate_tree_size)))}]
  set part_size [expr {int(ceil([llength $gates] / double($parts)))}]
  set leaf [string map {clock_leaf_ {}} [$root getName]]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $gates [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]

    # Each tree's root stands among its own gates. From the tap, at the edge of a band,
    # the builder needed a level more to reach them.
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign [[lindex $entry 1] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set gate_net [add_clock_buffer clock_gates_${leaf}_$part $leaf_root_master \
      [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]] \
      [dict get $gate_tap_net $leaf]]
    foreach entry $group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $gate_net
    }
    lappend gate_nets $gate_net
  }
  puts "clock_gates_$leaf: [llength $gates] clock gates on $parts trees"
}
set tree_nets [concat $leaf_nets $gate_nets]

# The mux's output passes an inverter before it reaches the flops.
proc mux_output {name} {
  set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  while {true} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}
lappend tree_nets [mux_output u_apb_clk_mux.u_mux]
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
puts "leaf trees on [llength $tree_names] nets"
# The builder splits the net list on spaces, so it is given as a plain string.
clock_tree_synthesis -clk_nets [join $tree_names " "] -root_buf $leaf_root_master -buf_list $leaf_buffers \
  -sink_clustering_enable -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter -apply_ndr none

# LEGALIZATION
# The trunk is fixed once legal, so repair moves only the leaves.
global_connect
detailed_placement
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_clock_parasitics

# LEAF BALANCE
# The leaf and gate trees differ in depth and load, so each of their roots gets a chain
# of delay buffers from its tap until its registers arrive with the latest root's. The partition
# pins then arrive the partition's own insertion ahead of their leaf's registers, and
# the SRAM clocks sram_clock_lead ahead, so that neither side of an interface needs
# hold buffers. Arrivals are the mean at SS over the registers below each root.
proc tree_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[tree_registers [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set sum [expr {$sum + [get_property [get_pins [lindex $pins $index]] arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set delay_count 0
proc add_delay {pin masters} {
  global delay_count
  set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  lassign [$inst getLocation] x y
  foreach master $masters {
    set name clock_delay_$delay_count
    insert_buffer -buffer_cell $master -load_pins [get_pins $pin] -buffer_name $name \
      -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr delay_count
  }
}

# A chain of BUFx2 alone moves a root by 25 ps steps, as much as the skew allows between
# taps, so up to two of its buffers take the RVT or SLVT cell, whose delays differ from
# the LVT one by a few ps. The chain whose sum comes closest to the gap is taken.
proc delay_chain {gap} {
  global delay_steps delay_master
  set chain {}
  set error [expr {abs($gap)}]
  set slow [dict get $delay_steps slow]
  set fast [dict get $delay_steps fast]
  set base [dict get $delay_steps base]
  for {set count 1} {$count <= 16} {incr count} {
    for {set slow_count 0} {$slow_count <= min(2, $count)} {incr slow_count} {
      for {set fast_count 0} {$fast_count <= min(2, $count - $slow_count)} {incr fast_count} {
        set base_count [expr {$count - $slow_count - $fast_count}]
        set total [expr {$base_count * [lindex $base 1] + $slow_count * [lindex $slow 1] + $fast_count * [lindex $fast 1]}]
        if {abs($total - $gap) < $error - 0.05} {
          set error [expr {abs($total - $gap)}]
          set chain [concat [lrepeat $base_count [lindex $base 0]] [lrepeat $slow_count [lindex $slow 0]] \
            [lrepeat $fast_count [lindex $fast 0]]]
        }
      }
    }
  }
  return $chain
}

set leaf_registers {}
foreach net [concat $leaf_nets $gate_nets] {
  set root [[$net getFirstOutput] getInst]
  set pins [tree_registers $net]
  if {[llength $pins] > 0} {
    dict set leaf_registers [$root getName] $pins
  }
}
proc leaf_means {} {
  global leaf_registers
  set means {}
  dict for {root pins} $leaf_registers {
    dict set means $root [mean_arrival $pins]
  }
  return $means
}
set means [leaf_means]
dict for {root mean} $means {
  puts [format "leaf %s: %d registers, mean arrival %.1f ps, root %.1f ps" $root \
    [llength [dict get $leaf_registers $root]] $mean [pin_arrival $root/Y]]
}
puts [format "trunk root %.1f ps" [pin_arrival clock_trunk_root/Y]]
for {set port 0} {$port < $ports} {incr port} {
  puts [format "tap %d: %.1f ps" $port [pin_arrival clock_tap_$port/Y]]
}

# One delay buffer of each threshold voltage is measured ahead of the earliest root, and
# the chains are counted from those steps.
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest_root [lindex [lsort -stride 2 -index 1 -real $means] 0]
add_delay $earliest_root/A [list $delay_master]
set measured_buffer [[[[[[$block findInst $earliest_root] findITerm A] getNet] getFirstOutput] getInst] getName]
set delay_steps {}
foreach {role master} [list slow [string map {_L _R} $delay_master] fast [string map {_L _SL} $delay_master] \
  base $delay_master] {
  replace_cell [get_cells $measured_buffer] $master
  estimate_clock_parasitics
  set step [expr {[mean_arrival [dict get $leaf_registers $earliest_root]] - [dict get $means $earliest_root]}]
  dict set delay_steps $role [list $master $step]
  puts [format "delay buffer %s: %.1f ps at SS" $master $step]
}
dict set means $earliest_root [expr {[dict get $means $earliest_root] + [lindex [dict get $delay_steps base] 1]}]
dict for {root mean} $means {
  add_delay $root/A [delay_chain [expr {$latest - $mean}]]
}
estimate_clock_parasitics

# Past the first buffer, each one in a chain drives another BUFx2 rather than a root,
# and is faster than the measured step, so long chains fall short. A second pass takes
# up what is left.
dict for {root mean} [leaf_means] {
  add_delay $root/A [delay_chain [expr {$latest - $mean}]]
}
estimate_clock_parasitics

# The last few ps are taken by the root buffer's threshold voltage, whose step from
# SLVT to LVT and RVT is measured on the earliest root.
set means [leaf_means]
set root_flavors {}
set step_root [lindex [lsort -stride 2 -index 1 -real $means] 0]
set root_master [[[$block findInst $step_root] getMaster] getName]
foreach flavor {_SL _L _R} {
  set master [regsub {_(SL|L|R)$} $root_master $flavor]
  replace_cell [get_cells $step_root] $master
  estimate_clock_parasitics
  dict set root_flavors $master [expr {[mean_arrival [dict get $leaf_registers $step_root]] - [dict get $means $step_root]}]
}
replace_cell [get_cells $step_root] $root_master
dict for {root mean} $means {
  set best $root_master
  set error [expr {abs($latest - $mean)}]
  dict for {master step} $root_flavors {
    if {abs($latest - $mean - $step) < $error - 0.05} {
      set best $master
      set error [expr {abs($latest - $mean - $step)}]
    }
  }
  replace_cell [get_cells $root] $best
}
estimate_clock_parasitics
set means [leaf_means]

# PARTITION AND SRAM PINS
# Two passes, as for the roots.
for {set pass 0} {$pass < 2} {incr pass} {
  for {set port 0} {$port < $ports} {incr port} {
    set leaf [dict get $means clock_leaf_$port]
    set partition_pin u_port_$port/core_clk
    set sram_pin ""
    foreach iterm [[dict get $sram_net $port] getITerms] {
      if {[$iterm isInputSignal]} {
        set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set partition_gap [expr {$leaf - $partition_clock_latency - $partition_clock_advance - [pin_arrival $partition_pin]}]
    set sram_gap [expr {$leaf - $sram_clock_lead - [pin_arrival $sram_pin]}]
    add_delay clock_partition_$port/A [delay_chain $partition_gap]
    add_delay clock_sram_$port/A [delay_chain $sram_gap]
  }
  estimate_clock_parasitics
}
estimate_clock_parasitics
puts "$delay_count clock delay buffers"
dict for {root mean} [leaf_means] {
  set latest 0.0
  foreach pin [dict get $leaf_registers $root] {
    set latest [expr {max($latest, [pin_arrival $pin])}]
  }
  puts [format "leaf %s: mean arrival %.1f ps, latest %.1f ps" $root $mean $latest]
}
for {set port 0} {$port < $ports} {incr port} {
  foreach iterm [[dict get $sram_net $port] getITerms] {
    if {[$iterm isInputSignal]} {
      set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "port %d: partition pin %.1f ps, SRAM clock %.1f ps" $port \
    [pin_arrival u_port_$port/core_clk] [pin_arrival $sram_pin]]
}
global_connect
detailed_placement
estimate_clock_parasitics

# CLOCK REPORTS
report_clock_latency -include_internal_latency
report_clock_skew
foreach port {0 3 4 7} {
  report_checks -path_delay min -through [get_pins u_port_$port/core_clk] -format full_clock_expanded -digits 1
}

# LONG NETS
# The scan inputs run up to 900 um from the north edge to their partitions, and get
# repeaters like every other long net.
repair_design -max_wire_length $max_wire_length -slew_margin $repair_design_margin \
  -cap_margin $repair_design_margin

# REPAIR
# Setup is repaired at SS and hold at FF in one session, so that no hold buffer takes
# setup slack that the slow corner needs.
repair_design_rules
repair_timing -setup -setup_margin $repair_setup_margin -max_passes $repair_passes \
  -max_utilization $repair_utilization
hold_repair

# One pass gives each endpoint one buffer, which leaves the scan inputs behind the
# clock gates (up to 85 ps later than the free flops of their leaf) short, so a
# second pass finishes them.
hold_repair
detailed_placement
check_placement -verbose
estimate_clock_parasitics

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $output/cts.odb
