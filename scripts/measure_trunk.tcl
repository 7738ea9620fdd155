set platform $::env(FLOW_HOME)/platforms/asap7
set work build/measure_trunk
file mkdir $work

# CASES
# Each run is a vertical line of repeaters, each driving a wire of the spacing to the next.
# The first has an ideal input and the last is only a load, so the delay is taken from
# the third repeater's input to the sixth's.
set rules {default double quadruple}
set width_factor {default 1 double 2 quadruple 4}
set spacing_factor {default 1 double 2 quadruple 2}
set masters {
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set spacings {100 150 200 250 300}
set stages 6
set first_measured 2
set last_measured 5
set derate 1.05
set trunk_layer M7

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
source $platform/liberty_suppressions.tcl
foreach {tag flavor} {L LVT SL SLVT} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib*]
  }
}
# Masters in the platform
set available {}
foreach master $masters {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    puts "$master is not in the platform, left out"
  } else {
    lappend available $master
  }
}
set masters $available

# RUNS
# Each rule and spacing is routed once, with BUFx16f, and every master is timed on that
# wire. The wire differs between masters only at the pins, and the three have the same
# input pin, while routing each would triple the router's time, which follows the area.
set route_master BUFx16f_ASAP7_75t_L
set runs {}
foreach rule $rules {
  foreach spacing $spacings {
    lappend runs [list ${rule}_$spacing $rule $spacing]
  }
}

# NETLIST
set netlist [open $work/trunk_runs.v w]
puts $netlist "module trunk_runs ();"
foreach run $runs {
  set name [lindex $run 0]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    puts $netlist "  wire ${name}_wire_$stage;"
  }
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set input [expr {$stage == 0 ? "" : "${name}_wire_$stage"}]
    set output [expr {$stage == $stages ? "" : "${name}_wire_[expr {$stage + 1}]"}]
    puts $netlist "  $route_master ${name}_stage_$stage (.A($input), .Y($output));"
  }
}
puts $netlist "endmodule"
close $netlist
read_verilog $work/trunk_runs.v
link_design trunk_runs

# COLUMNS
# Runs stacked in columns, longest first
set run_gap 10.0
set column_pitch 2.0
set margin 5.0
set column_height [expr {$stages * [tcl::mathfunc::max {*}$spacings] + $run_gap}]
set columns {}
foreach run [lsort -integer -decreasing -index 2 $runs] {
  set height [expr {$stages * [lindex $run 2] + $run_gap}]
  set placed 0
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set used [lindex $columns $column]
    if {$used + $height <= $column_height} {
      dict set run_origin [lindex $run 0] [list $column $used]
      lset columns $column [expr {$used + $height}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set run_origin [lindex $run 0] [list [llength $columns] 0.0]
    lappend columns $height
  }
}
set die_width [expr {2 * $margin + [llength $columns] * $column_pitch}]
set die_height [expr {2 * $margin + $column_height}]
puts [format "%d runs in %d columns, die %.0f x %.0f um" [llength $runs] [llength $columns] $die_width $die_height]

# FLOORPLAN
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PLACEMENT
set block [ord::get_db_block]
set cell_width [ord::dbu_to_microns [[[ord::get_db] findMaster $route_master] getWidth]]
foreach run $runs {
  lassign $run name rule spacing
  lassign [dict get $run_origin $name] column bottom
  set x [expr {$margin + ($column + 0.5) * $column_pitch}]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set y [expr {$margin + $bottom + $run_gap / 2 + $stage * $spacing}]
    place_inst -name ${name}_stage_$stage -location [list [expr {$x - $cell_width / 2}] $y] -status PLACED
  }
}
detailed_placement
check_placement

# RULES
# The rules are given on M7 alone. Given on every layer, the wide via stacks at the pins
# break the rectangle-only rule of M4, which the router then fails to repair.
set m7 [[ord::get_db_tech] findLayer $trunk_layer]
set minimum_width [$m7 getWidth]
set minimum_spacing [$m7 getSpacing]
foreach rule $rules {
  if {$rule ne "default"} {
    create_ndr -name $rule -width [list $trunk_layer *[dict get $width_factor $rule]] \
      -spacing [list $trunk_layer *[dict get $spacing_factor $rule]]
  }
}
# Rule of each wire
foreach run $runs {
  lassign $run name rule
  if {$rule eq "default"} {
    continue
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    assign_ndr -ndr $rule -net ${name}_wire_$stage
  }
}

# ROUTING
# The router needs the lower layers to reach the M1 pins, so M3 and M5 are closed only
# between the repeaters, which puts every run on M7.
foreach layer_name {M3 M5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach run $runs {
    set name [lindex $run 0]
    set column [lindex [dict get $run_origin $name] 0]
    set left [ord::microns_to_dbu [expr {$margin + $column * $column_pitch}]]
    set right [ord::microns_to_dbu [expr {$margin + ($column + 1) * $column_pitch}]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set low [expr {[[[$block findInst ${name}_stage_$stage] getBBox] yMax] + [ord::microns_to_dbu 2.0]}]
      set high [expr {[[[$block findInst ${name}_stage_[expr {$stage + 1}]] getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
      odb::dbObstruction_create $block $layer $left $low $right $high
    }
  }
}
set_routing_layers -signal M2-$trunk_layer
global_route
detailed_route -output_drc $work/route_drc.rpt -verbose 0
write_db $work/routed.odb
write_def $work/routed.def

# ROUTED LENGTHS
# Lengths by layer, longest M7 piece
proc routed_wires {file layer_name} {
  set wires {}
  set net ""
  set def [open $file]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
      dict set wires $net lengths {}
      dict set wires $net trunk {0 0 0 0}
    }
    set point {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)}
    if {[regexp "(M\\d+) (?:TAPER )?$point $point" $line -> layer x1 y1 x2 y2]} {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      if {$y2 eq "*"} {
        set y2 $y1
      }
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set lengths [dict get $wires $net lengths]
      set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
      dict set wires $net lengths $layer [expr {$before + $length}]
      if {$layer eq $layer_name && $length > [lindex [dict get $wires $net trunk] 3]} {
        dict set wires $net trunk [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $length]
      }
    }
  }
  close $def
  return $wires
}
set wires [routed_wires $work/routed.def $trunk_layer]

# Router violations by run
set violations {}
set report [open $work/route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {net:(\S+)_wire_\d+} $line -> name]} {
    dict incr violations $name
  }
}
close $report

# ENVIRONMENT
# The trunk runs in a full channel, so each wire gets a quiet M7 neighbour on both sides
# at the closest spacing its rule allows, and the strip's M8 supply straps pass over it.
# Both are added after routing as supply wires, which the extraction counts as ground.
set supply [odb::dbNet_create $block VSS]
$supply setSpecial
$supply setSigType GROUND
set supply_wire [odb::dbSWire_create $supply ROUTED]
foreach run $runs {
  lassign $run name rule
  set width [expr {[dict get $width_factor $rule] * $minimum_width}]
  set gap [expr {max([dict get $spacing_factor $rule] * $minimum_spacing, [$m7 getSpacing $width])}]
  dict set neighbour_gap $rule $gap
  # Neighbours clear of the end vias
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [dict get $wires ${name}_wire_$stage trunk] x low high
    if {$high - $low < [ord::microns_to_dbu 10.0]} {
      puts "${name}_wire_$stage has no run on $trunk_layer, so it gets no neighbours"
      continue
    }
    set low [expr {$low + [ord::microns_to_dbu 1.0]}]
    set high [expr {$high - [ord::microns_to_dbu 1.0]}]
    foreach side {-1 1} {
      set center [expr {$x + $side * ($width / 2 + $gap + $minimum_width / 2)}]
      odb::dbSBox_create $supply_wire $m7 [expr {$center - $minimum_width / 2}] $low \
        [expr {$center + $minimum_width / 2}] $high STRIPE
    }
  }
}
# M8 straps
set m8 [[ord::get_db_tech] findLayer M8]
set die [$block getDieArea]
for {set y 0.0} {$y + 6.8 < $die_height} {set y [expr {$y + 20.0}]} {
  foreach offset {2.0 5.2} {
    odb::dbSBox_create $supply_wire $m8 [$die xMin] [ord::microns_to_dbu [expr {$y + $offset}]] \
      [$die xMax] [ord::microns_to_dbu [expr {$y + $offset + 1.6}]] STRIPE
  }
}

# EXTRACTION
# The kit's rules hold one width for each layer, so they give a wide wire the resistance
# of a minimum one, and the sign-off extracts with them. A second extraction takes the
# resistance from the sheet resistance and the drawn width (-lef_res) instead.
# Capacitance is the rules' in both.

# Cut and sheet resistances of setRC.tcl
set setrc [open $platform/setRC.tcl]
set setrc_text [read $setrc]
close $setrc
foreach {- kind layer ohms} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $setrc_text] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$kind eq "via"} {
    $tech_layer setResistance [expr {$ohms * 1000.0}]
  } else {
    $tech_layer setResistance [expr {$ohms * 1000.0 * [ord::dbu_to_microns [$tech_layer getWidth]]}]
  }
}
# Kit rules and width-scaled
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/kit_rules.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
write_spef $work/width_scaled.spef

# EXTRACTED WIRES
# Net resistance (ohm) and capacitance (pF)
proc spef_nets {file} {
  set nets {}
  set names {}
  set section ""
  set spef [open $file]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && $section eq "map"} {
      dict set names *$index $name
      continue
    }
    if {[regexp {^\*NAME_MAP} $line]} {
      set section map
    } elseif {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set net [dict get $names $net]
      dict set nets $net {0.0 0.0}
      set section net
    } elseif {[regexp {^\*(CAP|RES)} $line -> section]} {
    } elseif {[regexp {^\*END} $line]} {
      set section ""
    } elseif {$section eq "CAP"} {
      set fields [regexp -all -inline {\S+} $line]
      lassign [dict get $nets $net] ohms picofarads
      dict set nets $net [list $ohms [expr {$picofarads + [lindex $fields end]}]]
    } elseif {$section eq "RES"} {
      lassign [dict get $nets $net] ohms picofarads
      dict set nets $net [list [expr {$ohms + [lindex $line 3]}] $picofarads]
    }
  }
  close $spef
  return $nets
}
set extracted [dict create kit [spef_nets $work/kit_rules.spef] scaled [spef_nets $work/width_scaled.spef]]

# TIMING
# The estimate takes the clock wire values only for nets marked as clock nets.
foreach run $runs {
  for {set stage 1} {$stage <= $stages} {incr stage} {
    [$block findNet [lindex $run 0]_wire_$stage] setSigType CLOCK
  }
}
create_clock -name core_clk -period 1000 [get_pins *_stage_0/A]
set_propagated_clock [all_clocks]
set_timing_derate -late $derate
source $platform/setRC.tcl

proc pin_y {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $y]
}

proc use_master {master} {
  global runs stages
  foreach run $runs {
    for {set stage 0} {$stage <= $stages} {incr stage} {
      replace_cell [get_cells [lindex $run 0]_stage_$stage] $master
    }
  }
}

# Stage delay, ps per 100 um, worst input slew
proc measure {name} {
  global first_measured last_measured
  set first [get_pins ${name}_stage_$first_measured/A]
  set last [get_pins ${name}_stage_$last_measured/A]
  set delay [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
  set length [expr {[pin_y ${name}_stage_$last_measured/A] - [pin_y ${name}_stage_$first_measured/A]}]
  set slew 0.0
  for {set stage $first_measured} {$stage <= $last_measured} {incr stage} {
    set pin [get_pins ${name}_stage_$stage/A]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set count [expr {$last_measured - $first_measured}]
  return [list [expr {$delay / $count}] [expr {100.0 * $delay / $length}] $slew]
}

# Wire R and C per um of pin distance
proc wire_rc {nets name} {
  global first_measured last_measured
  set ohms 0.0
  set picofarads 0.0
  for {set stage [expr {$first_measured + 1}]} {$stage <= $last_measured} {incr stage} {
    lassign [dict get $nets ${name}_wire_$stage] wire_ohms wire_picofarads
    set ohms [expr {$ohms + $wire_ohms}]
    set picofarads [expr {$picofarads + $wire_picofarads}]
  }
  set length [expr {[pin_y ${name}_stage_$last_measured/A] - [pin_y ${name}_stage_$first_measured/A]}]
  return [list [expr {$ohms / $length}] [expr {1000.0 * $picofarads / $length}]]
}
foreach view {kit scaled} {
  foreach run $runs {
    dict set wire_values $view [lindex $run 0] [wire_rc [dict get $extracted $view] [lindex $run 0]]
  }
}

# STAGES
# The timer builds its graph at the first estimate, so one is made before the extracted
# parasitics are read.
foreach master $masters {
  use_master $master
  estimate_parasitics -placement
  foreach {view file} {kit kit_rules.spef scaled width_scaled.spef} {
    read_spef $work/$file
    foreach run $runs {
      dict set results [lindex $run 0] $master $view [measure [lindex $run 0]]
    }
  }
}

# FITTED ESTIMATE
# The capacitance is the extracted one, and the resistance is corrected until the
# estimate gives BUFx16f's extracted stage delay. This comes before any
# set_wire_rc -layer, after which the estimate also adds the via stacks from the pins up
# to that layer.
proc estimated_delay {name ohms femtofarads} {
  set_wire_rc -clock -resistance [expr {$ohms / 1000.0}] -capacitance $femtofarads
  estimate_parasitics -placement
  return [lindex [measure $name] 0]
}

# Calibration
use_master $route_master
foreach view {kit scaled} {
  foreach run $runs {
    set name [lindex $run 0]
    lassign [dict get $wire_values $view $name] ohms femtofarads
    set target [lindex [dict get $results $name $route_master $view] 0]
    set delay [estimated_delay $name $ohms $femtofarads]
    set step_ohms [expr {$ohms * 0.9}]
    set step_delay [estimated_delay $name $step_ohms $femtofarads]
    for {set pass 0} {$pass < 6 && abs($delay - $target) > 0.001 * $target} {incr pass} {
      set slope [expr {($delay - $step_delay) / ($ohms - $step_ohms)}]
      set step_ohms $ohms
      set step_delay $delay
      set ohms [expr {$ohms + ($target - $delay) / $slope}]
      set delay [estimated_delay $name $ohms $femtofarads]
    }
    dict set fits $view $name [list $ohms $femtofarads]
  }
}

# Every master
foreach master $masters {
  use_master $master
  foreach view {kit scaled} {
    foreach run $runs {
      set name [lindex $run 0]
      lassign [dict get $fits $view $name] ohms femtofarads
      estimated_delay $name $ohms $femtofarads
      dict set results $name $master fitted_$view [measure $name]
    }
  }
}

# ESTIMATE
# Layer default, as the first pass
foreach master $masters {
  use_master $master
  set_wire_rc -clock -layer $trunk_layer
  estimate_parasitics -placement
  foreach run $runs {
    dict set results [lindex $run 0] $master estimate [measure [lindex $run 0]]
  }
}

# ROUTES
puts ""
puts "ROUTES"
puts [format "%-16s %8s %10s %10s" run "M7 %" violations neighbour]
foreach run $runs {
  lassign $run name rule
  set total 0
  set on_trunk_layer 0
  for {set stage 1} {$stage <= $stages} {incr stage} {
    dict for {layer length} [dict get $wires ${name}_wire_$stage lengths] {
      incr total $length
      if {$layer eq $trunk_layer} {
        incr on_trunk_layer $length
      }
    }
  }
  set count [expr {[dict exists $violations $name] ? [dict get $violations $name] : 0}]
  puts [format "%-16s %8.1f %10d %7.3f um" $name [expr {100.0 * $on_trunk_layer / max($total, 1)}] $count \
    [ord::dbu_to_microns [dict get $neighbour_gap $rule]]]
}

# TABLE
puts ""
puts "STAGES AT SS, late derate $derate, stage delay from repeater $first_measured to $last_measured"
puts "kit: extracted with the kit's rules, as the sign-off does; scaled: resistance scaled with the width"
puts "estimate: set_wire_rc -clock -layer $trunk_layer; fitted: set_wire_rc -clock with the values below"
puts "R and C per um between the repeaters' pins, vias included"
puts [format "%-29s| %-33s| %-26s| %-20s| %s" "" "kit rules" "scaled" "estimate" "fitted, ps/100um"]
puts [format "%-9s %-10s %7s | %6s %6s %5s %6s %5s | %6s %6s %5s %5s | %6s %6s %5s | %6s %6s" \
  rule master spacing ps ps/100 slew ohm/um fF/um ps ps/100 slew ohm/um ps ps/100 slew kit scaled]
foreach rule $rules {
  foreach master $masters {
    foreach spacing $spacings {
      set name ${rule}_$spacing
      lassign [dict get $results $name $master kit] kit_delay kit_rate kit_slew
      lassign [dict get $results $name $master scaled] scaled_delay scaled_rate scaled_slew
      lassign [dict get $results $name $master estimate] estimate_delay estimate_rate estimate_slew
      lassign [dict get $wire_values kit $name] kit_ohms kit_femtofarads
      set scaled_ohms [lindex [dict get $wire_values scaled $name] 0]
      set fitted_kit [lindex [dict get $results $name $master fitted_kit] 1]
      set fitted_scaled [lindex [dict get $results $name $master fitted_scaled] 1]
      puts [format "%-9s %-10s %7d | %6.1f %6.1f %5.1f %6.2f %5.3f | %6.1f %6.1f %5.1f %5.2f | %6.1f %6.1f %5.1f | %6.1f %6.1f" \
        $rule [string map {_ASAP7_75t {}} $master] $spacing \
        $kit_delay $kit_rate $kit_slew $kit_ohms $kit_femtofarads \
        $scaled_delay $scaled_rate $scaled_slew $scaled_ohms \
        $estimate_delay $estimate_rate $estimate_slew $fitted_kit $fitted_scaled]
    }
  }
}

# WIRE VALUES
puts ""
puts "SET_WIRE_RC VALUES (resistance kohm/um, capacitance fF/um)"
foreach view {kit scaled} {
  foreach run $runs {
    lassign $run name rule spacing
    lassign [dict get $fits $view $name] ohms femtofarads
    puts [format "%-6s %-9s %4d um: set_wire_rc -clock -resistance %.4e -capacitance %.4e" \
      $view $rule $spacing [expr {$ohms / 1000.0}] $femtofarads]
  }
}
