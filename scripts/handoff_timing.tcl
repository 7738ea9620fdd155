# OpenSTA names the kit's message filter differently from OpenROAD.
proc suppress_message {tool id} {
  suppress_msg $id
}
source flow/$::env(LEVEL).tcl
source flow/kit.tcl
source scripts/targets.tcl
set mode $::env(MODE)
set tolerance $::env(TOLERANCE_PS)

# HAND-OFF VIEWS
# The session is set up as the sign-off's own, with the level's macros by their Liberty,
# propagated clocks, on-chip variation and the recovery, removal and clock gating checks.
read_verilog [required_file NETLIST]
link_design $design
read_constraints [required_file SDC]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef [required_file SPEF]

# PARASITICS
# A driver without a load has no net in the parasitics (unread inputs, the clock tree's
# dummy loads), so only those that drive a pin must be annotated. At the strip, each PHY,
# rx_clk and rx_rst_n port is drawn on its partition's pin with no wire between, since
# the partitions abut the west edge, so its net has no wire to extract: an input port
# whose net reaches nothing but one pin of one partition is counted apart, and
# scripts/check_phy_ports.tcl (make check-phy-ports) proves on the database that the two
# shapes coincide with no wire. Any other loaded driver without parasitics fails.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read the parasitic annotation report"
}
proc on_partition_pin {port} {
  if {[get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] != 1 || [llength [get_ports -quiet -of_objects $net]] != 1} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pins] ref_name] eq "rx_port"}]
}
set unannotated 0
set unloaded 0
set drawn_on_pins 0
set first {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set port ""
  if {$driver eq ""} {
    set port [get_ports -quiet $name]
    set driver $port
  }
  if {$driver ne "" && [llength [get_fanout -from $driver -flat -pin_levels 1]] == 1} {
    incr unloaded
  } elseif {$port ne "" && [on_partition_pin $port]} {
    incr drawn_on_pins
  } else {
    incr unannotated
    if {[llength $first] < 5} {
      lappend first $name
    }
  }
}
set named [expr {$first eq "" ? "" : " ([join $first {, }])"}]
result [expr {$unannotated == 0}] handoff_parasitics \
  "$unannotated loaded drivers without parasitics in [file tail $::env(SPEF)]$named,\
  $drawn_on_pins input ports drawn on a partition's pin with no wire, $unloaded drivers without a load"

# SIGN-OFF RUN
# Its figures count only when it judged this very database.
set report [required_file REPORT]
set channel [open $report]
set text [read $channel]
close $channel
set database $build_root/$design/final.odb
set digest [lindex [exec sha256sum $database] 0]
if {![regexp "\"$database\": \"(\[0-9a-f\]+)\"" $text -> judged]} {
  error "[file tail $report] names no digest of $database"
}
result [expr {$judged eq $digest}] handoff_timing "the sign-off run of $report judged $database as it stands"

# WORST SLACK
# In shift mode the kit's clock gate passes no clock in OpenSTA while its test enable is
# held at 1, so the gated registers are left untimed here, and the sign-off times them
# with its own copy of the cell. Only functional mode is compared.
foreach {check name} {max setup min hold} {
  if {![regexp "\"${name}_slack_${mode}_${corner}_ns\": (\[-0-9.eE+\]+)" $text -> signoff_ns]} {
    error "[file tail $report] has no figure ${name}_slack_${mode}_${corner}_ns"
  }
  set signoff_ps [expr {1000.0 * $signoff_ns}]
  set slack [sta::worst_slack -$check]
  set difference [expr {round(1000 * ($slack - $signoff_ps)) / 1000.0}]
  set message [format "%s %s %s worst slack %.3f ps from the hand-off views, %.3f ps at sign-off, %+.3f ps" \
    $mode $corner $name $slack $signoff_ps $difference]
  if {$mode eq "func"} {
    result [expr {abs($difference) <= $tolerance}] handoff_timing "$message against $tolerance ps allowed"
  } else {
    puts "NOTE handoff_timing: $message, not compared"
  }
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
finish
