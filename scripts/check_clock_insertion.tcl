source scripts/flat_design.tcl

if {!$clock_tree_built} {
  result 0 clock_insertion "clocks are ideal, so no insertion delay can be measured"
  finish
}

# Latency of each clock pin is its late rising arrival, counted from the clock's own pin
# on the strip. Returns the count, the least and greatest latency and their pins.
proc latencies {pins} {
  set low {1e30 none}
  set high {-1e30 none}
  set count 0
  foreach pin $pins {
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e20} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {$latency < [lindex $low 0]} {
      set low [list $latency [get_full_name $pin]]
    }
    if {$latency > [lindex $high 0]} {
      set high [list $latency [get_full_name $pin]]
    }
    incr count
  }
  if {$count == 0} {
    error "no clock pins to measure"
  }
  return [list $count $low $high]
}

# RX_CLK OF EACH PORT
# Every register on the port's rx_clk, capture flops and FIFO rows behind their gates alike.
puts [format "%-9s %7s %9s %9s %9s" clock pins "min (ps)" "max (ps)" "skew (ps)"]
for {set port 0} {$port < $ports} {incr port} {
  lassign [latencies [all_registers -clock rx_clk_$port -clock_pins -edge_triggered]] count low high
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts [format "%-9s %7d %9.1f %9.1f %9.1f" rx_clk_$port $count [lindex $low 0] [lindex $high 0] $skew]
  puts "  earliest [lindex $low 1], latest [lindex $high 1]"
  result [expr {[lindex $high 0] <= $rx_clk_insertion_ps}] rx_clk_insertion \
    [format "port %d %.1f ps against %.0f ps at %s" $port [lindex $high 0] $rx_clk_insertion_ps $corner]
  result [expr {$skew <= $rx_clk_skew_ps}] rx_clk_skew \
    [format "port %d %.1f ps against %.0f ps at %s" $port $skew $rx_clk_skew_ps $corner]
}

# CORE_CLK OVER THE STRIP
# Every register of the top and the partitions, and the SRAM clock pins, which no budget
# leaves out of the skew. Each level's share is printed.
set by_level {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
  if {![regexp {^(u_port_\d+)/} [get_full_name $pin] -> level]} {
    set level top
  }
  dict lappend by_level $level $pin
}
set sram_pins {}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name == fakeram7_256x256" *] {
  lappend sram_pins [get_pins [get_full_name $sram]/clk]
}
dict for {level pins} [lsort -stride 2 -index 0 $by_level] {
  lassign [latencies $pins] count level_low level_high
  puts [format "%-9s %7d %9.1f %9.1f %9.1f  %s" core_clk $count [lindex $level_low 0] [lindex $level_high 0] \
    [expr {[lindex $level_high 0] - [lindex $level_low 0]}] $level]
}
if {[llength $sram_pins] > 0} {
  lassign [latencies $sram_pins] sram_count sram_low sram_high
  puts [format "%-9s %7d %9.1f %9.1f %9.1f  SRAM clock pins" core_clk $sram_count [lindex $sram_low 0] \
    [lindex $sram_high 0] [expr {[lindex $sram_high 0] - [lindex $sram_low 0]}]]
}
lassign [latencies [concat {*}[dict values $by_level] $sram_pins]] count low high
set skew [expr {[lindex $high 0] - [lindex $low 0]}]
puts [format "%-9s %7d %9.1f %9.1f %9.1f  strip, SRAM clock pins included" core_clk $count [lindex $low 0] \
  [lindex $high 0] $skew]
puts "  earliest [lindex $low 1], latest [lindex $high 1]"

# STAGES TO THE LATEST REGISTER
# For each port's partition, each port's top leaf and the north cap, the latest register
# is traced back to the root buffer of its branch, and its insertion is split at the
# trunk's root, the port's tap and that buffer. A top register's branch is found by
# walking its clock net back through buffers and gates to a clock_leaf or clock_gates
# buffer; the partitions hang on clock_partition_p.
proc arrival_at {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc branch_root {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[regexp {^clock_(leaf|gates)_} $inst]} {
      return $inst
    }
    set pin [get_pins -quiet $inst/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet $inst/CLK]
    }
    if {$pin eq ""} {
      return ""
    }
  }
  return ""
}

set groups {}
dict for {level pins} $by_level {
  if {$level ne "top"} {
    regexp {(\d+)} $level -> port
    dict lappend groups "partition $port" $pins
    continue
  }
  foreach pin $pins {
    set root [branch_root $pin]
    set branch [expr {[regexp {^clock_((?:leaf|gates)_\w+)$} $root -> name] ? $name : "unknown"}]
    dict lappend groups "top $branch" $pin
  }
}
set trunk_root [arrival_at clock_trunk_root/Y]
proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

puts [format "%-18s %9s %9s %9s %9s %9s %9s  %s" branch "root (ps)" "trunk" "tap" "tree mean" "tree" "latest" \
  "latest register"]
foreach group [lsort [dict keys $groups]] {
  set pins [concat {*}[dict get $groups $group]]
  lassign [latencies $pins] count group_low group_high
  set latest_pin [lindex $group_high 1]
  if {[regexp {^partition (\d+)} $group -> port]} {
    set root_buffer clock_partition_$port
  } else {
    set root_buffer [branch_root [get_pins $latest_pin]]
    set port 0
    regexp {^clock_(?:leaf|gates)_(\d+)} $root_buffer -> port
  }
  set tap [arrival_at clock_tap_$port/Y]
  set branch [arrival_at $root_buffer/Y]
  if {$trunk_root eq "" || $tap eq "" || $branch eq ""} {
    puts [format "%-18s %9s %9s %9s %9s %9s %9.1f  %s (stages not found)" $group - - - - - [lindex $group_high 0] \
      $latest_pin]
    continue
  }
  puts [format "%-18s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $group $trunk_root [expr {$tap - $trunk_root}] \
    [expr {$branch - $tap}] [expr {[mean_latency $pins] - $branch}] [expr {[lindex $group_high 0] - $branch}] \
    [lindex $group_high 0] $latest_pin]
}

result [expr {[lindex $high 0] <= $core_clk_insertion_ps}] core_clk_insertion \
  [format "%.1f ps against %.0f ps at %s" [lindex $high 0] $core_clk_insertion_ps $corner]
result [expr {$skew <= $core_clk_skew_ps}] core_clk_skew \
  [format "%.1f ps against %.0f ps at %s, SRAM clock pins included" $skew $core_clk_skew_ps $corner]

finish
