source flow/rx_strip.tcl
source flow/kit.tcl
set output $build_root/rx_strip

read_db $output/scan.odb
read_constraints $sdc_func

# OUTLINE
# The strip's height follows the partition's: eight partitions with their channels under
# the north cap.
set db [ord::get_db]
set partition [$db findMaster rx_port]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set pitch [expr {$partition_height + $partition_channel}]
set cap_bottom [expr {$ports * $pitch}]
set die_height [expr {$cap_bottom + $north_cap_height}]
puts [format "strip %.2f x %.2f um, aspect %.2f, partition pitch %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $pitch]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Partitions abut the west edge in port order, port 0 at the north. Their origins sit on
# the M4 track pitch, so their pins land on the top's tracks. They lie on the die's edge,
# outside the core, so they are placed in the database rather than by place_macro.
proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set track 0.048
set partition_bottom {}
for {set port 0} {$port < $ports} {incr port} {
  set y [expr {floor(($cap_bottom - ($port + 1) * $pitch + $partition_channel) / $track) * $track}]
  place_fixed [$block findInst u_port_$port] 0 $y
  dict set partition_bottom $port $y
}

# SRAMS
# Each port's SRAM stands in the east column beside its partition, in R0 so its pins face
# the top channel on the west.
set sram_width 0
set sram_bottom {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $sram_master} {
    continue
  }
  regexp $sram_port_pattern [$inst getName] -> port
  set sram_width [ord::dbu_to_microns [$master getWidth]]
  set sram_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {floor(($die_width - $sram_east_gap - $sram_width) / $track) * $track}]
  set y [expr {floor(([dict get $partition_bottom $port] + ($partition_height - $sram_height) / 2) / $track) * $track}]
  place_fixed $inst $x $y
  dict set sram_bottom $port $y
}
check_macros

# KEEP-OUTS
# The partition column holds no top cells below the north cap. In the SRAM column each
# SRAM keeps out its halo and everything east of it, and the gaps between the SRAMs are
# open to the top's cells for gap_width from the channel and kept out beyond. The top
# channel between the columns takes buffer control, the egress stages and the core_clk
# trunk, and the gaps take what the channel has no room for. With the whole column kept
# out, the top's cells filled 83% of the area left to them at the clock tree, and global
# routing did not converge at the trunk's taps, where each port's read rings stand.
# Opened to the east edge, the gaps drew the last cells of the east outputs: a pin's
# port buffer and its driver were legalized into the gaps above and below the SRAM
# beside the pin, up to 89 um apart, and the tx_ outputs missed setup by up to 67.6 ps
# at placement (tns -1,558.7 ps).
# The rows are cut away there as well as blocked, so no tap or endcap lands in a keep-out.
proc keep_out {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set left [ord::microns_to_dbu $x0]
  set bottom [ord::microns_to_dbu $y0]
  set right [ord::microns_to_dbu $x1]
  set top [ord::microns_to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($left - $row_left) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $y $orient HORIZONTAL $sites $width
    }
    set start [expr {$row_left + int(ceil(double($right - $row_left) / $width)) * $width}]
    set sites [expr {($row_right - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $width
    }
  }
  create_blockage -region "$x0 $y0 $x1 $y1"
}

set channel_west [expr {$partition_width + $partition_halo}]
set channel_east [expr {$die_width - $sram_east_gap - $sram_width - $sram_halo}]
keep_out 0 0 $channel_west $cap_bottom
set gap_width 18.0                             ;# um of each gap open to the top's cells
set gap_east [expr {$channel_east + $gap_width}]
keep_out $gap_east 0 $die_width $cap_bottom
dict for {port y} $sram_bottom {
  keep_out $channel_east [expr {$y - $sram_halo}] $gap_east [expr {$y + $sram_height + $sram_halo}]
}

# The north cap above the partition column is kept out too. Port 0's slot is the
# fullest, and placement spilled 650 of its buffer-control cells and 270 hold buffers
# into that free corner, whose wires to SRAM 0 and the channel then crossed the cap
# sideways. Global routing overflowed there alone (61,000 of 66,000 at y above 912 um).
keep_out 0 $cap_bottom $channel_west $die_height

# PINS: WEST, PHY
# Each PHY pin of the strip lies on its partition's pin, on the same layer, so the lanes
# run straight into the partition.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(phy_|rx_clk_|rx_rst_n_)} $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rx_port"} {
      set box [$iterm getBBox]
      set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
      set width [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
      set length [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      place_pin -pin_name $name -layer [$layer getName] -location "[expr {$length / 2}] $y" \
        -pin_size "$length $width"
    }
  }
}

# PINS: EAST, EGRESS AND TRANSMITTER
# Each port's egress and transmitter pins lie on M6, the horizontal layer free over the
# SRAMs, in a band of pin_band at the middle of its own SRAM. A cell drawn to a pin is
# legalized to the nearest free site, and from every pin of the band the channel beside
# the SRAM (37 um) lies nearer than the open part of a gap (at least 43 um), so a pin's
# port buffer and its driver stand together at the channel's east side.
set pin_band 40.0                              ;# um, for about 280 pins a port on 0.064 um tracks
for {set port 0} {$port < $ports} {incr port} {
  set low [expr {[dict get $sram_bottom $port] + ($sram_height - $pin_band) / 2}]
  set pins [concat [port_names xb_*_$port*] [port_names tx_*_$port*]]
  spread_pins $pins east $low [expr {$low + $pin_band}] M6
}
spread_pins [port_names xb_msg_*] east [expr {$cap_bottom + 2.0}] [expr {$die_height - 2.0}] M6

# PINS: NORTH, APB, CLOCKS AND TEST
# core_clk enters above the top channel, where its trunk starts. The APB port lies to the
# west of it and the resets, apb_clk and scan pins to the east.
set trunk_x [expr {($channel_west + $channel_east) / 2}]
spread_pins core_clk north [expr {$trunk_x - 0.5}] [expr {$trunk_x + 0.5}] M5
spread_pins [port_names apb_p*] north 1.0 [expr {$trunk_x - 1.0}] M5
spread_pins [concat apb_clk apb_rst_n core_rst_n [port_names scan_*]] north [expr {$trunk_x + 1.0}] \
  [expr {$die_width - 1.0}] M5

# ROWS AND TAPS
set tap_master TAPCELL_ASAP7_75t_[string map {VT {}} [lindex $vt_flavors 0]]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# TIMING AT FLOORPLAN
source $platform/setRC.tcl
report_tns
report_wns
check_setup -verbose

write_db $output/floorplan.odb
