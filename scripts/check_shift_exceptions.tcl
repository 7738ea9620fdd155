# SHIFT-MODE EXCEPTIONS INSIDE ONE CLOCK
# In shift mode every register takes scan_clk, so a false path or multicycle path of the
# shift constraints lies inside one clock. Those that end on register pins are taken out
# because the pins capture nothing while shifting: with scan_en at 1 every scan flop
# loads SI, and the kit's scan flop (SDFH) selects SI over D whenever SE is 1. This
# check proves that reason on the final database of a level: each such exception's -to
# pins must all be D pins of scan flops whose SE pin the shift constraints' case analysis
# holds at 1, so that no value on them reaches Q while shifting. An exception that ends
# on pins of any other kind fails; one that ends on ports or clocks, or names no -to,
# is listed with a NOTE and not judged here.
#
# Environment: LEVEL (rx_port or rx_strip), ODB (the level's database). CASE names a
# file of SDC commands read after the shift constraints, for the bad-input tests under
# tests/cases.
source flow/$::env(LEVEL).tcl
set corners SS
source flow/kit.tcl

read_db $::env(ODB)
set ::clock_tree_built 1

set recorded {}
foreach command {set_false_path set_multicycle_path} {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    # OpenSTA reads an SDC line by line and keeps the file and line it is at.
    if {![info exists ::sta::include_line]} {
      error "COMMAND called outside an SDC file"
    }
    # A command continued over several lines is named by its first line.
    set file [info script]
    set line $::sta::include_line
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    while {$line > 1 && [string match {*\\} [lindex $lines [expr {$line - 2}]]]} {
      incr line -1
    }
    set place "$file:$line"
    lappend ::recorded [list COMMAND $place $args]
    # Called as a list: OpenSTA parses the text of the calling command as a list, which
    # an argument expansion is not.
    uplevel 1 [linsert $args 0 ::real_COMMAND]
  }]
}
read_constraints $sdc_shift
if {[info exists ::env(CASE)]} {
  read_constraints $::env(CASE)
}
foreach command {set_false_path set_multicycle_path} {
  rename ::$command {}
  rename ::real_$command ::$command
}

proc object_kind {object} {
  if {[catch {sta::object_type $object} kind]} {
    return unknown
  }
  return $kind
}

set failures 0
set judged 0
foreach entry $recorded {
  lassign $entry command place arguments
  set index [lsearch -exact $arguments -to]
  if {$index < 0} {
    puts "NOTE shift_exceptions: $command at $place names no -to pins; not judged here"
    continue
  }
  set objects [lindex $arguments [expr {$index + 1}]]
  set kinds [lsort -unique [lmap object $objects {object_kind $object}]]
  if {$kinds ne "Pin"} {
    puts "NOTE shift_exceptions: $command at $place ends on [join $kinds {, }] objects; not judged here"
    continue
  }
  incr judged
  set bad {}
  foreach pin $objects {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [lindex [split $name /] end]
    if {![string match SDF* $master] || $port ne "D"} {
      lappend bad "$name is not the D pin of a scan flop ($master)"
      continue
    }
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "1"} {
      lappend bad "$name: its flop's SE reads '$value' in shift mode, not 1"
    }
  }
  if {[llength $bad]} {
    incr failures
    puts "FAIL shift_exceptions: $command at $place: [llength $bad] of [llength $objects] pins unproved, [join [lrange $bad 0 4] {; }]"
  } else {
    puts "PASS shift_exceptions: $command at $place: [llength $objects] D pins, each on a scan flop whose SE the shift constraints hold at 1"
  }
}
if {$judged == 0} {
  puts "FAIL shift_exceptions: no exception of the shift constraints ends on register pins, so nothing was proved"
  incr failures
} elseif {$failures == 0} {
  puts "PASS shift_exceptions_all: $judged exceptions on register pins proved"
}
if {$failures > 0} {
  error "$failures shift-mode exceptions unproved"
}
