# LATEST REGISTER OF EACH TOP CLOCK BRANCH, BEFORE AND AFTER THE GATE-COPY CUT
# Reads the top's tree-stage database, and prints for every branch of the top (each gate
# tree clock_gates_<port>_<n>, each leaf tree clock_leaf_<port> and the north cap's) the
# latest core_clk arrival at SS among its registers, once as the tree stage left it and
# once after the layer setting of the global-route stage, which cuts the wide gate
# copies, hangs the new copies on copies of their leaf buffer and gives the copies still
# over gate_copy_upsize_span the larger gate. Arrivals use the placement estimate, with
# the platform's wire resistance and capacitance on every net, trunk included: they are
# for comparing the variants of the cut with each other, not for the budget, which is
# measured on the routed, extracted strip (scripts/check_clock_insertion.tcl).
#
# Run directly, one variant a session:
#   LEVEL=rx_strip [GATE_COPY_SPAN=um] [CLONES=0] [UPSIZE_SPAN=um] \
#     openroad -no_init -exit -threads 4 scripts/gate_tree_latency.tcl
# GATE_COPY_SPAN and UPSIZE_SPAN replace the stage's gate_copy_span and
# gate_copy_upsize_span; CLONES=0 leaves the new copies on their leaf, as the stage did
# before it cloned the leaf buffers. Lines: "branch <when> <name> <latest ps>".
source flow/rx_strip.tcl
set corners $repair_corners
source flow/kit.tcl

# The stage's own settings and procedures: its script up to where the repairs begin.
set stage [open flow/global_route_rx_strip.tcl]
set text [read $stage]
close $stage
set end [string first "source flow/repair_margins.tcl" $text]
if {$end < 0} {
  error "flow/global_route_rx_strip.tcl: no line sourcing flow/repair_margins.tcl"
}
eval [string range $text 0 [expr {$end - 1}]]
if {[info exists ::env(GATE_COPY_SPAN)]} {
  set gate_copy_span $::env(GATE_COPY_SPAN)
}
if {[info exists ::env(UPSIZE_SPAN)]} {
  set gate_copy_upsize_span $::env(UPSIZE_SPAN)
}
if {[info exists ::env(CLONES)] && $::env(CLONES) eq "0"} {
  proc clone_leaf_buffers {copies group_size} {
    puts "leaf buffers added for the cut gate copies: none (CLONES=0)"
    return 0
  }
}
puts "variant: gate_copy_span $gate_copy_span um, gate_copy_upsize_span $gate_copy_upsize_span um,\
  clones [expr {[info exists ::env(CLONES)] && $::env(CLONES) eq "0" ? "off" : "on"}]"

set output $build_root/$design
read_db $output/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
source $platform/setRC.tcl
set_clock_latency -source 0 [all_clocks]

# A clock net's branch: its own name where it is a branch root's net, else its driver's
# clock input's branch.
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} {
    return $branch_cache($name)
  }
  set branch none
  if {[regexp {^clock_(gates_\d+_\d+|gates_cap_\d+|leaf_\d+|leaf_cap)_net$} $name -> root]} {
    set branch $root
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set branch [branch_of [$iterm getNet]]
          break
        }
      }
    }
  }
  set branch_cache($name) $branch
  return $branch
}

proc report_branches {when} {
  global branch_cache
  array unset branch_cache
  estimate_parasitics -placement
  set latest [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[string match u_port_* [get_full_name $pin]]} {
      continue
    }
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $branch] || [dict get $latest $branch] < $arrival} {
      dict set latest $branch $arrival
    }
  }
  if {[dict size $latest] == 0} {
    error "no top registers on core_clk"
  }
  foreach branch [lsort [dict keys $latest]] {
    puts [format "branch %s %s %.1f" $when $branch [dict get $latest $branch]]
  }
}

report_branches before
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
report_branches after
