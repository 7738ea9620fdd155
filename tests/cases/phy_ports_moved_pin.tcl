# MOVED PIN AND UNBUFFERED INPUT
# The top's port phy_data_3[7] is drawn 0.5 um above its partition's pin, and inside the
# partition the buffer behind phy_valid[2] becomes an inverter.
set bterm [$top_block findBTerm {phy_data_3[7]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set moved [list [$box xMin] [expr {[$box yMin] + 500}] [$box xMax] [expr {[$box yMax] + 500}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$moved
  }
}
set net [[$port_block findBTerm {phy_valid[2]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    $inst swapMaster [$port_db findMaster INVx2_ASAP7_75t_L]
    puts "[$inst getName] is now [[$inst getMaster] getName]"
  }
}
