# PHY PORTS
# The partitions abut the west edge (requirements, floorplan), so each PHY, rx_clk and
# rx_rst_n port of the top is drawn on its partition's pin, and the two shapes join the net
# with no wire and no cell of the top between them. Sign-off's electrical item reads such
# a port as meeting logic with no buffer, since the partition is a black box to it, and
# its parasitics item finds no wire to extract. This check stands in for both on those
# ports: each port's net holds the port and one partition pin alone, the two shapes lie
# on one layer and coincide, the net has no wire, and inside the partition the pin's net
# drives exactly one buffer (rx_clk: its test mux, as the clocking section specifies).
source scripts/targets.tcl
set ports 8

set port_db [odb::dbDatabase_create]
odb::read_db $port_db [required_file PORT_ODB]
set port_block [[$port_db getChip] getBlock]
set top_db [odb::dbDatabase_create]
odb::read_db $top_db [required_file TOP_ODB]
set top_block [[$top_db getChip] getBlock]
puts "rx_port from $::env(PORT_ODB), rx_strip from $::env(TOP_ODB)"

if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

proc boxes_of_bterm {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A partition pin is one shape on one layer; its box is the pin's placed bounding box.
proc boxes_of_iterm {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    return [list "shapes on $layers"]
  }
  set rect [$iterm getBBox]
  return [list [list [lindex $layers 0] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
}

# The loads of the partition's input port NAME inside the partition.
proc partition_loads {name} {
  set bterm [$::port_block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[[$iterm getInst] getMaster] getName]
    }
  }
  return $loads
}

set checked 0
set unjoined {}
set wired {}
set unbuffered {}
foreach bterm [$top_block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_[a-z_]+|rx_clk|rx_rst_n)_(\d+)(\[\d+\])?$} $name -> stem port bit]} {
    continue
  }
  incr checked
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set iterm [lindex $iterms 0]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
      || ![[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getName] ne "u_port_$port"} {
    lappend unjoined "$name (its net holds [llength $iterms] cell pins)"
    continue
  }
  # The partition's pin has the port's name less the port number.
  set pin_name [$iterm getMTerm]
  set pin_name [$pin_name getName]
  if {$pin_name ne "$stem$bit"} {
    lappend unjoined "$name (on pin $pin_name)"
    continue
  }
  set top_boxes [boxes_of_bterm $bterm]
  set pin_boxes [boxes_of_iterm $iterm]
  if {[llength $top_boxes] != 1 || [lsearch -exact $pin_boxes [lindex $top_boxes 0]] < 0} {
    lappend unjoined "$name ($top_boxes against the pin's $pin_boxes)"
  }
  if {[$net getWire] ne "NULL"} {
    lappend wired $name
  }
  set loads [partition_loads $pin_name]
  set expected [expr {$stem eq "rx_clk" ? {^AO22x} : {^BUFx}}]
  if {[llength $loads] != 1 || ![regexp $expected [lindex $loads 0]]} {
    lappend unbuffered "$name (pin $pin_name drives [join $loads {, }])"
  }
}

set expected_ports [expr {$ports * 147}]
puts "$checked PHY, rx_clk and rx_rst_n ports of the top checked, $expected_ports expected"
result [expr {$checked == $expected_ports && ![llength $unjoined] && ![llength $wired]}] phy_port_joins \
  [format "%d of %d ports drawn on their partition's pin with no wire between%s" \
    [expr {$checked - [llength $unjoined] - [llength $wired]}] $checked \
    [expr {[llength $unjoined] + [llength $wired] ? "; not so: [lrange [concat $unjoined $wired] 0 4]" : ""}]]
result [expr {$checked == $expected_ports && ![llength $unbuffered]}] phy_port_buffers \
  [format "%d of %d ports meet one buffer (rx_clk: its test mux) inside the partition%s" \
    [expr {$checked - [llength $unbuffered]}] $checked \
    [expr {[llength $unbuffered] ? "; not so: [lrange $unbuffered 0 4]" : ""}]]

finish
