yosys -import
source flow/$::env(LEVEL).tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(OUTPUT)

# LIBRARIES
# Mapping is done at SS, the corner that sets the clock.
set liberty_files {}
foreach flavor $vt_flavors {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend liberty_files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib*]
  }
}
set flop_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_SS_nldm_220123.lib]
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files
if {$design eq "rx_strip"} {
  read_liberty -overwrite -setattr liberty_cell -lib $platform/lib/NLDM/fakeram7_256x256.lib
}

set liberty_arguments {}
foreach file $liberty_files {
  lappend liberty_arguments -liberty $file
}
set dont_use_arguments {}
foreach pattern $dont_use {
  lappend dont_use_arguments -dont_use $pattern
}

# ELABORATION
set blackbox_arguments {}
foreach module $blackboxes {
  lappend blackbox_arguments --blackboxed-module $module
}
read_slang --keep-hierarchy --top $design {*}$blackbox_arguments {*}$::env(RTL)
hierarchy -check -top $design

# Register arrays are mapped to flops one element at a time, before the generic passes
# can merge them into wide words, so each flop keeps its element's name.
yosys proc
memory_collect
memory_map

# The wrappers stay whole until mapping is done, so synthesis cannot merge two
# synchronizers of one signal or rebuild a clock mux.
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc

# Flops take the name of the register they drive, so later steps can find them by name.
# Tcl owns the plain rename command, so it is called through yosys.
yosys rename -wire
opt -purge

# FLOPS
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which SDFH replaces later.
dfflibmap -liberty $flop_liberty {*}$dont_use_arguments
opt

# LOGIC
# No adder extraction: the kit's full and half adders are slower than ABC's own mapping.
setundef -zero
set constraints_file $output/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_[string map {VT {}} [lindex $vt_flavors 0]]"
puts $channel "set_load 3.9"
close $channel
abc -D $clock_period -constr $constraints_file {*}$liberty_arguments {*}$dont_use_arguments

# NETLIST
# The hardened partition keeps its default parameters, and OpenROAD reads no parameters
# on a macro instance, so they are dropped from the black boxes' instances.
foreach module $blackboxes {
  foreach parameter $blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets
set primary [string map {VT {}} [lindex $vt_flavors 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
opt_clean -purge
check -assert -mapped

tee -o $output/synth_stat.txt stat {*}$liberty_arguments
write_verilog -noattr -noexpr -nohex -nodec $output/synth.v
