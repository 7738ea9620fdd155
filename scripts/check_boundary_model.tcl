# OpenSTA names the kit's message filter differently from OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/rx_port.tcl
source flow/kit.tcl
source scripts/targets.tcl
if {[info exists ::env(MODE)] && $::env(MODE) ne "func"} {
  error "the partition's timing model is written for mode func only, not $::env(MODE)"
}
set ports 8
set interfaces {bc_ reg_ err_ tx_ core_rst_n}
set start [clock seconds]

# BOUNDARY PINS
# Each partition pin of the four interfaces and the reset, with the leaf pins at which
# its paths are read. An input's paths end inside the partition, at the model's check or,
# read flat, at the loads of the pin's inner net. An output's paths are launched inside,
# so they are read at the top's loads of its outer net, the same pins in both analyses.
proc boundary_pins {} {
  global ports interfaces
  set found {}
  for {set p 0} {$p < $ports} {incr p} {
    foreach pin [get_pins u_port_$p/*] {
      set name [get_full_name $pin]
      if {![regexp "^u_port_$p/([join $interfaces |])" $name -> interface]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input" && [get_property $pin is_hierarchical]} {
        set net [[$pin term] net]
      } elseif {$direction eq "input"} {
        dict set found $name [list $interface $direction $pin]
        continue
      } else {
        set net [get_nets -of_objects $pin]
      }
      set ends {}
      foreach end [get_pins -quiet -of_objects $net] {
        if {![get_property $end is_hierarchical] && [get_property $end direction] eq "input"} {
          lappend ends $end
        }
      }
      dict set found $name [list $interface $direction $ends]
    }
  }
  return $found
}

# WORST PATH OF AN INTERFACE
# Through any pin of the group, with the common clock path's credit. A model input is
# the end of its paths.
proc worst_path {ends check through} {
  set worst ""
  foreach path_end [find_timing_paths $through $ends -path_delay $check -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# PIN SLACKS
# OpenSTA's slack at a pin takes the common clock path's credit of its endpoint's worst
# path, which may come from another launch register, so a pin's slack can read better
# than every path through it. Pin slacks are read without that credit, which leaves the
# difference between the analyses as it is, because a boundary path's common clock path
# lies in the top in both.
proc boundary_slacks {pins analysis} {
  global interfaces sta_crpr_enabled
  set slacks {}
  set sta_crpr_enabled 1
  foreach check {max min} {
    foreach interface $interfaces {
      foreach direction {input output} {
        set ends {}
        dict for {name row} $pins {
          if {[lindex $row 0] eq $interface && [lindex $row 1] eq $direction} {
            lappend ends {*}[lindex $row 2]
          }
        }
        if {[llength $ends]} {
          set through [expr {$analysis eq "hierarchical" && $direction eq "input" ? "-to" : "-through"}]
          dict set slacks worst $check $interface $direction [worst_path $ends $check $through]
        }
      }
    }
  }
  set sta_crpr_enabled 0
  foreach check {max min} {
    dict for {name row} $pins {
      set worst ""
      foreach end [lindex $row 2] {
        set slack [get_property $end slack_$check]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks pin $check $name $worst
    }
  }
  return $slacks
}

# HIERARCHICAL ANALYSIS
# The model is read after the top's netlist, so that the second link below finds the
# partition's netlist ahead of the model. OpenSTA takes a cell from the first library
# that has its name.
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_verilog [required_file TOP_NETLIST]
read_liberty [required_file PORT_MODEL]
if {[sta::find_liberty rx_port_$corner] eq "NULL"} {
  error "$::env(PORT_MODEL) is not the partition's model at corner $corner"
}
link_design rx_strip
for {set p 0} {$p < $ports} {incr p} {
  if {[get_property [get_cells u_port_$p] is_hierarchical]} {
    error "u_port_$p is linked to a netlist, not to the timing model"
  }
}
read_spef [required_file TOP_SPEF]
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
read_constraints constraints/rx_strip_func.sdc
puts "hierarchical rx_strip, corner $corner, partitions by $::env(PORT_MODEL)"
set pins [boundary_pins]
set model [boundary_slacks $pins hierarchical]
puts "hierarchical analysis [expr {[clock seconds] - $start}] s"

# FLAT ANALYSIS
# The signoff SDC code remembers, by pointer, the ports that took a referenced input
# delay. Those are the first network's, so the list is emptied for the second. The kit's
# libraries, read again, only warn that they exist.
set ::clock_arrival::referenced {}
source scripts/flat_design.tcl

# BOUNDARY ANNOTATION
# Each net through a partition pin must carry both of its pieces, or the flat figures
# leave out the wire on one side of the pin.
sta::with_output_to_variable report {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  error "no count of partially unannotated drivers in the annotation report"
}
puts $report
result [expr {$partial == 0}] boundary_parasitics "$partial drivers with loads off their parasitics"
set pins [boundary_pins]
set flat [boundary_slacks $pins flat]
puts "both analyses [expr {[clock seconds] - $start}] s"

# MODEL ERROR BY INTERFACE
# The error is the hierarchical slack minus the flat one at each pin, so a positive
# figure is the model's optimism. A pin is compared where both analyses time it.
proc timed {slack} {
  expr {$slack ne "" && abs($slack) < 1e20}
}

proc path_slack {path} {
  expr {[llength $path] ? [format %.1f [lindex $path 0]] : "none"}
}

foreach check {max min} {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  puts ""
  puts "$corner $name (ps): worst path with the common clock credit, pins without it"
  puts [format "%-11s %-6s %5s %5s %5s %8s %8s %8s %8s %8s %8s  %s" interface dir pins timed alone \
    "model" "flat" "model" "flat" "err max" "err mean" "largest error at"]
  foreach interface $interfaces {
    foreach direction {input output} {
      set count 0
      set alone {}
      set differences {}
      dict for {pin flat_slack} [dict get $flat pin $check] {
        lassign [dict get $pins $pin] pin_interface pin_direction
        if {$pin_interface ne $interface || $pin_direction ne $direction} {
          continue
        }
        incr count
        set model_slack [dict get $model pin $check $pin]
        if {[timed $model_slack] && [timed $flat_slack]} {
          lappend differences [list [expr {$model_slack - $flat_slack}] $pin $model_slack $flat_slack]
        } elseif {[timed $model_slack] || [timed $flat_slack]} {
          lappend alone $pin
        }
      }
      if {$count == 0} {
        continue
      }
      set label "$corner $name $interface [expr {$direction eq "input" ? "inputs" : "outputs"}]"
      if {![llength $differences]} {
        puts [format "%-11s %-6s %5d %5d %5d" $interface $direction $count 0 [llength $alone]]
        lappend notes "NOTE boundary_model: $label, $count pins, none timed in both analyses"
        continue
      }
      set model_path [dict get $model worst $check $interface $direction]
      set flat_path [dict get $flat worst $check $interface $direction]
      set differences [lsort -real -decreasing -index 0 $differences]
      set mean [expr {[tcl::mathop::+ {*}[lmap row $differences {lindex $row 0}]] / [llength $differences]}]
      set model_pins [lsort -real [lmap row $differences {lindex $row 2}]]
      set flat_pins [lsort -real -index 3 $differences]
      lassign [lindex $differences 0] largest largest_pin
      puts [format "%-11s %-6s %5d %5d %5d %8s %8s %8.1f %8.1f %8.1f %8.1f  %s" $interface $direction \
        $count [llength $differences] [llength $alone] [path_slack $model_path] [path_slack $flat_path] \
        [lindex $model_pins 0] [lindex $flat_pins 0 3] $largest $mean $largest_pin]
      foreach row [lrange $differences 1 2] {
        lassign $row difference pin model_slack flat_slack
        puts [format "    error %6.1f ps, model %7.1f ps, flat %7.1f ps at %s" $difference $model_slack $flat_slack $pin]
      }
      lassign [lindex $flat_pins 0] difference pin model_slack flat_slack
      puts [format "    worst flat pin %s, model %.1f ps, flat %.1f ps" $pin $model_slack $flat_slack]
      if {[llength $flat_path]} {
        puts "    worst flat path from [lindex $flat_path 1] to [lindex $flat_path 2]"
      }
      if {[llength $alone]} {
        puts "    timed in one analysis only: [lrange $alone 0 4]"
      }
      lappend notes [format "NOTE boundary_model: %s, %d pins, worst path model %s ps flat %s ps, model optimistic by at most %.1f ps (mean %.1f ps) at %s" \
        $label $count [path_slack $model_path] [path_slack $flat_path] $largest $mean $largest_pin]
    }
  }
}

puts ""
foreach note $notes {
  puts $note
}
finish
