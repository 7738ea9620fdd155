source scripts/targets.tcl
read_db [required_file ODB]
set block [ord::get_db_block]

# HOLD BUFFERS BY CAUSE
# Repair names its hold buffers hold<N>. Each chain of them is followed to the pins it
# drives: a scan input makes it a shift path, an SRAM input one of the delay cells that
# the SRAM's clock lead leaves at FF, anything else a functional path.
proc cause {inst} {
  set seen {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set current [lindex $front 0]
    set front [lrange $front 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] && [$load getName] ni $seen} {
        lappend seen [$load getName]
        lappend front $load
      } elseif {[[$load getMaster] isBlock] && [string match fakeram* [[$load getMaster] getName]]} {
        return sram
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        return shift
      } elseif {![string match hold* [$load getName]]} {
        return functional
      }
    }
  }
  return unknown
}

set counts {shift 0 functional 0 sram 0 unknown 0}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr instances
  if {[string match hold* [$inst getName]]} {
    dict incr counts [cause $inst]
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "%d hold buffers in %d instances of [$block getName] (%.2f%%), taps and fill left out" $total \
  $instances [expr {100.0 * $total / $instances}]]
dict for {kind count} $counts {
  puts [format "  %-10s %6d  %.2f%%" $kind $count [expr {100.0 * $count / $instances}]]
}
result [expr {[dict get $counts unknown] == 0}] hold_buffer_causes \
  "[dict get $counts unknown] hold buffers whose load could not be classified"
finish
