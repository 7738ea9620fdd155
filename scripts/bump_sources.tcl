# Writes the [power] feed points of the strip for signoff/rx_strip.toml to the file
# named by OUTPUT.
# Each rail has bumps on the chip's array of a 50 um pitch, VSS offset by half a
# pitch in both directions, and each bump's 16 um pad feeds the M9 straps of its
# rail under it at three points along each strap. The array runs on across the
# strip's edges, so every bump whose centre lies inside the outline counts, its pad
# standing over the edge where it is near one.
read_db build/flow/rx_strip/pdn.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad 16.0
set channel [open $::env(OUTPUT) w]

foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  set points {}
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      set covered 0
      foreach strap $straps {
        if {abs($strap - $x) <= $pad / 2} {
          foreach along {-7.0 0.0 7.0} {
            if {$y + $along <= $height} {
              lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $along}]]
            }
          }
          incr covered
        }
      }
      if {$covered == 0} {
        error "bump of $net at $x $y covers no M9 strap"
      }
    }
  }
  puts $channel "sources.$net = \["
  foreach point $points {
    puts $channel "  $point,"
  }
  puts $channel "\]"
}
close $channel
