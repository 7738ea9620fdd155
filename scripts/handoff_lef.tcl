source scripts/targets.tcl
set design $::env(LEVEL)
set abstract [required_file LEF]

# DATABASE
read_db build/flow/$design/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set terminals {}
foreach bterm [$block getBTerms] {
  dict set terminals [$bterm getName] [$bterm getSigType]
}

# ABSTRACT
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "[file tail $abstract] defines no macro $design"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] handoff_lef \
  "macro $design is $width x $height um, the database's die $die_width x $die_height um"

set pins {}
set shapeless {}
foreach mterm [$master getMTerms] {
  dict set pins [$mterm getName] [$mterm getSigType]
  if {![llength [$mterm getMPins]]} {
    lappend shapeless [$mterm getName]
  }
}
set missing {}
set retyped {}
dict for {name type} $terminals {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[dict get $pins $name] ne $type} {
    lappend retyped $name
  }
}
set extra {}
dict for {name type} $pins {
  if {![dict exists $terminals $name]} {
    lappend extra $name
  }
}
result [expr {![llength $missing] && ![llength $extra] && ![llength $retyped] && ![llength $shapeless]}] handoff_lef \
  "[dict size $pins] pins in the abstract against [dict size $terminals] ports of the database,\
   [llength $missing] missing, [llength $extra] extra, [llength $retyped] of another use, [llength $shapeless] without a shape"
foreach name [lrange [concat $missing $extra $retyped $shapeless] 0 9] {
  puts "  $name"
}
finish
