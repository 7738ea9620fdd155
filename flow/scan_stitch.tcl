source flow/$::env(LEVEL).tcl
source flow/kit.tcl
set output $build_root/$design

read_db $output/global_placed.odb
set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the root of its clock: an input port, or the first cell on the way
# back that is neither a buffer, an inverter nor a clock gate (a test mux).
proc clock_root {iterm} {
  while {true} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst [[$net getFirstOutput] getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return [$inst getName]
    }
  }
}

set domain_flops {}
foreach inst [$block getInsts] {
  if {[string match $scan_flop* [[$inst getMaster] getName]]} {
    dict lappend domain_flops [clock_root [$inst findITerm CLK]] $inst
  }
}
set chain_roots [lsort -unique [concat {*}[dict values $scan_chains]]]
foreach root [dict keys $domain_flops] {
  if {$root ni $chain_roots} {
    error "[llength [dict get $domain_flops $root]] flops are clocked from $root, which no chain takes"
  }
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [center $from] x0 y0
  lassign [center $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# GATE GROUPS
# A flop's gate group is the clock gate on its way back to the root, or none. Within a
# piece of a chain the flops behind one gate follow each other, the groups in the order of
# their first flop along the serpentine and the free flops last, so a shift path joins
# flops of one clock arrival except where the chain passes from one group to the next.
proc gate_group {iterm} {
  while {true} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set inst [[$net getFirstOutput] getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# One free flop heads each piece, since the scan input's budget counts from the mean
# arrival, which a gated flop lies behind. Every other group runs backwards, so that it
# starts near where the group before it ended.
proc by_gate_group {flops} {
  set groups {}
  set free {}
  foreach inst $flops {
    set group [gate_group [$inst findITerm CLK]]
    if {$group eq ""} {
      lappend free $inst
    } else {
      dict lappend groups $group $inst
    }
  }
  set ordered [lrange $free 0 0]
  set index 0
  foreach group [dict values $groups] {
    lappend ordered {*}[expr {$index % 2 ? [lreverse $group] : $group}]
    incr index
  }
  return [concat $ordered [lrange $free 1 end]]
}

# The level chooses the order within a piece: gate groups over the whole piece (the
# default), or gate groups within tiles of scan_gate_tile um, taken band by band along
# the serpentine, which keeps the chain wire short where a gate's flops spread over a
# whole slot. By location alone, a shift path joined flops of two gate copies as often
# as not, and three quarters of the top's scan inputs missed hold. Tiles of 5, 7 and
# 10 um gave the top's chains 11 to 12, 14 to 15 and 17 to 20 mm of wire, against 6 to 7
# mm by location alone and 23 to 27 mm in bands as wide as the slot.
proc piece_order {flops} {
  global die_top
  if {![info exists ::scan_order] || $::scan_order eq "gate_groups"} {
    return [by_gate_group $flops]
  }
  set tile [ord::microns_to_dbu $::scan_gate_tile]
  set tiles {}
  foreach inst $flops {
    lassign [center [$inst getBBox]] x y
    set row [expr {($die_top - $y) / $tile}]
    set column [expr {$x / $tile}]
    dict lappend tiles [list $row [expr {$row % 2 ? -$column : $column}]] $inst
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]] {
    lappend ordered {*}[by_gate_group [dict get $tiles $key]]
  }
  return $ordered
}

# REGIONS
# At the top, a domain that several chains share is cut by location: each chain takes the
# flops of its own port's slot, which the clock tree puts on that port's leaf, and chain 0
# also the north cap's, which has a leaf of its own, behind a lockup latch. No chain then
# passes from one leaf to another without a latch.
set die_top [[$block getDieArea] yMax]
set partition_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_port_(\d+)$} [$inst getName] -> port]} {
    lassign [center [$inst getBBox]] x y
    dict set partition_centers $port $y
  }
}
set cap_bottom [expr {$die_top - [ord::microns_to_dbu [expr {[info exists north_cap_height] ? $north_cap_height : 0}]]}]

proc region_of {inst} {
  global partition_centers cap_bottom
  lassign [center [$inst getBBox]] x y
  if {$y > $cap_bottom} {
    return cap
  }
  set best ""
  dict for {port center} $partition_centers {
    if {$best eq "" || abs($y - $center) < $distance} {
      set best $port
      set distance [expr {abs($y - $center)}]
    }
  }
  return $best
}

# ORDER BY LOCATION
# Each domain's flops are taken in a serpentine of horizontal bands from north to south
# (lsort is stable, so the second sort keeps the order along each band) and cut among the
# chains that take the domain, the first chain at the north. A domain shared by fewer chains
# is cut first, and the cuts of a shared domain even out the chains' total lengths, or
# follow the regions above where the level has partitions.
set band [ord::microns_to_dbu $scan_band]
set root_chains {}
foreach root $chain_roots {
  dict set root_chains $root {}
}
dict for {chain roots} $scan_chains {
  foreach root $roots {
    dict lappend root_chains $root $chain
  }
}
set by_sharing {}
dict for {root chains} $root_chains {
  lappend by_sharing [list [llength $chains] $root]
}
set assigned {}
foreach chain [dict keys $scan_chains] {
  dict set assigned $chain 0
}
set segments {}
foreach entry [lsort -integer -index 0 $by_sharing] {
  set root [lindex $entry 1]
  set chains [dict get $root_chains $root]
  set keyed {}
  foreach inst [expr {[dict exists $domain_flops $root] ? [dict get $domain_flops $root] : {}}] {
    lassign [center [$inst getBBox]] x y
    set row [expr {($die_top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set count [llength $ordered]
  if {[llength $chains] > 1 && [dict size $partition_centers] > 0} {
    set by_region {}
    foreach inst $ordered {
      dict lappend by_region [region_of $inst] $inst
    }
    foreach chain $chains {
      set parts {}
      foreach region [expr {$chain == [lindex $chains 0] ? [list $chain cap] : [list $chain]}] {
        if {[dict exists $by_region $region]} {
          lappend parts [piece_order [dict get $by_region $region]]
          dict incr assigned $chain [llength [dict get $by_region $region]]
          dict unset by_region $region
        }
      }
      dict set segments $chain $root $parts
    }
    if {[dict size $by_region] > 0} {
      error "flops of $root in regions [dict keys $by_region] take no chain"
    }
    continue
  }
  set pieces [llength $chains]
  set total $count
  foreach chain $chains {
    incr total [dict get $assigned $chain]
  }
  set earlier 0
  set first 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set chain [lindex $chains $piece]
    incr earlier [dict get $assigned $chain]
    set last [expr {$piece == $pieces - 1 ? $count : ($piece + 1) * $total / $pieces - $earlier}]
    set last [expr {min(max($last, $first), $count)}]
    dict set segments $chain $root [list [piece_order [lrange $ordered $first [expr {$last - 1}]]]]
    dict incr assigned $chain [expr {$last - $first}]
    set first $last
  }
}

# SEGMENT ENDS
# A part that ends on a synchronizer's first stage would let that stage drive a lockup
# latch or a port, so the last ordinary flop of the part is moved to its end.
proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return true
    }
  }
  return false
}

dict for {chain chain_segments} $segments {
  dict for {root parts} $chain_segments {
    set fixed {}
    foreach flops $parts {
      set i [expr {[llength $flops] - 1}]
      while {$i > 0 && [first_stage [lindex $flops $i]]} {
        incr i -1
      }
      if {$i >= 0} {
        set ordinary [lindex $flops $i]
        set flops [concat [lreplace $flops $i $i] [list $ordinary]]
      }
      lappend fixed $flops
    }
    dict set segments $chain $root $fixed
  }
}

# CHAIN HEADS
# A chain starts at its scan_in pin, or behind the partitions that the RTL joins to it:
# each is passed from its scan_in[k] to its scan_out[k]. The walk passes the port buffers.
proc block_scan_input {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
      return [list $inst $index]
    }
    if {[regexp {^(BUF|HB)} [$master getName]] && [$iterm isInputSignal]} {
      set found [block_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_head {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set passed {}
  while {true} {
    set found [block_scan_input $net]
    if {$found eq ""} {
      return [list $net $passed]
    }
    lassign $found inst index
    lappend passed [list $inst "scan_in\[$index\]" "scan_out\[$index\]"]
    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no net on scan_out\[$index\]"
    }
  }
}

set heads {}
foreach chain [dict keys $scan_chains] {
  dict set heads $chain [chain_head $chain]
}

# SCAN_OUT PORTS
# The RTL ties scan_out low, or joins it to the last partition on the chain. The port
# buffers and the tie go once they drive nothing, and a net that keeps a driver or loads
# gives up the port's name.
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set master_name [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set input [[$driver findITerm A] getNet]
    } elseif {[string match TIE* $master_name]} {
      set input ""
    } else {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    if {$net eq ""} {
      break
    }
  }
  if {$net ne "" && [string match scan_out* [$net getName]]} {
    $net rename scan_source_[incr kept]
  }
}

# STITCHING
# SI follows the QN of the flop before it, so every flop inverts. A chain that passes from
# one clock tree to another does so through a DLL lockup latch, clocked from the net of the
# flop before it: the latch is transparent while that clock is low, so the next flop, on
# whichever tree, takes the bit half a shift cycle after it was launched. A partition's
# chains also end on such a latch, so any flop of the top may follow them.
set primary [string map {VT {}} [lindex $vt_flavors 0]]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary]
set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary]
set core [$block getCoreArea]
set order_file [open $output/scan_chains.tsv w]
puts $order_file "chain\tposition\tinstance\tin\tout"

proc order_row {chain inst pin_in pin_out} {
  global order_file position
  puts $order_file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$pin_in\t$pin_out"
  incr position
}

proc lockup_latch {chain flop net} {
  global block latch_master latches
  set name scan_lockup_${chain}_[llength [dict get $latches $chain]]
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  dict lappend latches $chain $latch
  order_row $chain $latch D Q
  return $output
}

set latches {}
foreach chain [lsort -integer [dict keys $scan_chains]] {
  dict set latches $chain {}
  lassign [dict get $heads $chain] net passed
  set position 0

  # A scan_in pin that reaches the chain's first flop directly gets a buffer beside it,
  # since the port buffers were made before the chains existed.
  if {[llength $passed] == 0 && [llength [$net getBTerms]] > 0} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $net
    lassign [center [$port getBBox]] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $input_buffer setLocation $x $y
    $input_buffer setPlacementStatus PLACED
  }
  set parts {}
  set previous [$block findBTerm "scan_in\[$chain\]"]
  foreach part $passed {
    lassign $part inst pin_in pin_out
    order_row $chain $inst $pin_in $pin_out
    lappend parts "[$inst getName] $pin_in to $pin_out"
    set previous [$inst findITerm $pin_out]
  }

  set wire 0
  set flop_count 0
  set last_flop ""
  foreach root [dict get $scan_chains $chain] {
    foreach flops [dict get $segments $chain $root] {
      if {$last_flop ne "" && [llength $flops] > 0} {
        set net [lockup_latch $chain $last_flop $net]
        lappend parts "lockup latch"
      }
      foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        incr wire [distance [$previous getBBox] [$inst getBBox]]
        set previous $inst
        set last_flop $inst
        order_row $chain $inst SI QN
      }
      if {[llength $flops] > 0} {
        lappend parts "[llength $flops] flops on $root"
      }
      incr flop_count [llength $flops]
    }
  }
  if {$scan_out_lockup && $last_flop ne ""} {
    set net [lockup_latch $chain $last_flop $net]
    lappend parts "lockup latch"
  }

  # Each scan_out gets a buffer beside its pin, so the port keeps a net of its own name.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [center [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr wire [distance [$previous getBBox] [$port getBBox]]
  set latch_count [llength [dict get $latches $chain]]
  puts [format "chain %d: %d flops and %d lockup %s from scan_in\[%d\] to scan_out\[%d\] (%s), %.0f um of scan wire" \
    $chain $flop_count $latch_count [expr {$latch_count == 1 ? "latch" : "latches"}] $chain $chain [join $parts ", "] \
    [ord::dbu_to_microns $wire]]
}
close $order_file

write_db $output/stitched.odb
