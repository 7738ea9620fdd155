set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set build_root build/flow

# TECHNOLOGY AND CELLS
proc read_physical_views {} {
  global platform vt_flavors design build_root
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    set tag [string map {VT {}} $flavor]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {$design eq "rx_strip"} {
    read_lef $platform/lef/fakeram7_256x256.lef
    read_lef $build_root/rx_port/rx_port.lef
  }
}

# TIMING VIEWS
# One corner a session, so no view mixes the slow and fast corners. Only the repair
# stages set corners to several, so that hold buffers are weighed against setup at SS.
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners $corner
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach flavor $vt_flavors {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty {*}$scope [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${view_corner}_nldm_$release.lib*]
    }
  }
  if {$design eq "rx_strip"} {
    read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty {*}$scope $build_root/rx_port/rx_port_$view_corner.lib
  }
}
set corner [lindex $corners 0]

# CONSTRAINTS
# OpenSTA only warns when a constraint matches nothing, so every warning raised while
# the SDC is read stops the stage instead.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_default
  proc ::sta::sta_warn {id message} {
    ::sta::sta_error $id $message
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_default ::sta::sta_warn
  if {$failed} {
    error $message
  }
}

# SUPPLY CHECK
# Every supply pin of every instance must be on a supply net, and each net must reach its
# pins without a floating piece.
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# PIN PLACEMENT
# Spreads pins evenly between low and high (um) along one edge, each on a track of its
# layer, the first name at the low end.
proc spread_pins {names edge low high layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge eq "west" || $edge eq "east"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set low_dbu [ord::microns_to_dbu $low]
  set high_dbu [ord::microns_to_dbu $high]
  set usable {}
  foreach track $tracks {
    if {$track >= $low_dbu && $track <= $high_dbu} {
      lappend usable $track
    }
  }
  set count [llength $names]
  if {[llength $usable] < 2 * $count} {
    error "[llength $usable] $layer tracks between $low and $high um on the $edge edge for $count pins"
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set inset [expr {$length / 2}]
  set step [expr {double([llength $usable]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [ord::dbu_to_microns [lindex $usable [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      west  { set location [list $inset $along]; set size [list $length $width] }
      east  { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $inset}] $along]; set size [list $length $width] }
      south { set location [list $along $inset]; set size [list $width $length] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $inset}]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# MACRO CHECK
# Every macro is fixed, on the manufacturing grid, inside the die and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $macros $i]
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr illegal
    }
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr illegal
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "macro $name lies outside the die"
      incr illegal
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [lindex $macros $j]
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr illegal
      }
    }
  }
  if {$illegal > 0} {
    error "$illegal macro placement faults"
  }
  puts "[llength $macros] macros legal"
}
# CLOCK GATE SPLIT
# A gate that clocks a whole beat register spreads its flops over a long stretch, and a
# tree below it runs far behind the free branches. Each gate is copied until every copy
# has at most size flops, taken in bands from south to north, each copy placed among
# its own flops, so no copy needs a tree of its own.
proc split_clock_gates {pattern master size} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  foreach gate $gates {
    $gate swapMaster [$db findMaster $master]
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $y $x $iterm]
      }
    }
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    if {$count < 2} {
      continue
    }
    set sinks [lsort -integer -index 0 $sinks]
    set part_size [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set group [lrange $sinks [expr {$part * $part_size}] [expr {($part + 1) * $part_size - 1}]]
      set x 0
      set y 0
      foreach sink $group {
        set y [expr {$y + [lindex $sink 0]}]
        set x [expr {$x + [lindex $sink 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {$part == 0} {
        $gate setLocation $x $y
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$part"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_split$part"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "[llength $gates] clock gates, $copies copies added"
}

# DESIGN RULE REPAIR
# The functional SDC holds scan_en, scan_mode and scan_clk at 0 and the resizer leaves a
# constant net alone, so the cases are lifted while the rules are repaired and each of
# them gets its buffer tree (scan_mode reaches every clock gate, scan_clk every test mux).
proc repair_design_rules {} {
  global repair_design_margin
  set test_ports [get_ports {scan_en scan_mode scan_clk}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $repair_design_margin -cap_margin $repair_design_margin
  set_case_analysis 0 $test_ports
}

# HOLD REPAIR
# A level that names hold_delay_cells frees them for hold repair alone, and bars them
# again after it, so that no setup or design-rule repair takes a delay cell for a buffer.
proc hold_repair {} {
  global repair_hold_margin repair_hold_buffers repair_utilization hold_delay_cells
  set cells {}
  if {[info exists hold_delay_cells]} {
    set cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffers \
    -max_utilization $repair_utilization
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}
