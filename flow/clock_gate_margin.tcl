# CLOCK-GATE MARGIN OF THE TOP'S REPAIRS
# On the routed strip the enables of port 5's skid-gate copies missed setup by 16.8 ps
# (34.2 ps read flat), from xb_ready_5 through hold buffers, where global route had read
# -4.9 ps (run record "Trunk on M7 and the routed top's ECO"). A clock gate's clock comes
# ahead of its registers' by the depth of the tree below it, so an enable path loses
# more of its slack to the route than a register's. Sourced by the top's tree stage and
# global route, this file makes every repair_timing of the session see
# clock_gate_setup_margin more setup uncertainty at the clock gates than the SDC gives,
# and takes it off after each repair, so that the stage's reports and its slack floor
# read the SDC alone.
set clock_gate_setup_margin 30.0               ;# ps

proc clock_gate_margin {on} {
  global clock_gate_setup_margin clock_gate_pattern sdc_func
  if {![info exists clock_gate_setup_margin]} {
    return
  }
  set sdc [open $sdc_func]
  set found [regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} [read $sdc] -> uncertainty]
  close $sdc
  if {!$found} {
    error "clock_gate_margin: no set_clock_uncertainty -setup on all clocks in $sdc_func"
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]/CLK
    }
  }
  set pins [get_pins $names]
  if {$on} {
    set_clock_uncertainty -setup [expr {$uncertainty + $clock_gate_setup_margin}] $pins
    puts [format "clock-gate margin: %.1f ps more setup uncertainty at %d clock-gate pins" \
      $clock_gate_setup_margin [llength $pins]]
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

rename repair_timing repair_timing_without_margin
proc repair_timing {args} {
  clock_gate_margin 1
  set failed [catch {repair_timing_without_margin {*}$args} message options]
  clock_gate_margin 0
  return -options $options $message
}
