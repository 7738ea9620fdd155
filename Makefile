THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

FLOW_BUILD := build/flow
FLOW_RTL = rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The partition reads only the files of its own hierarchy, so a change in the top's RTL
# leaves its stages standing.
PARTITION_MODULES := ack_nak aer align_buf clk_gate clk_mux ct_ctrl frame_parser lane_capture lcrc_check \
  port_regs rst_sync rx_fifo rx_port seq_check sync_2ff tlp_align tlp_decode
FLOW_RTL_rx_port = rtl/rx_pkg.sv $(addprefix rtl/,$(addsuffix .sv,$(PARTITION_MODULES)))
FLOW_RTL_rx_strip = $(FLOW_RTL)
OPENROAD = openroad -no_init -exit -threads $(THREADS)
LEVELS := rx_port rx_strip
STAGES := synth scan floorplan pdn global-place stitch place

.PHONY: all picture ci-flow cts-rx_port global-route-rx_port detail-route-rx_port route-rx_port final-rx_port \
  gds-rx_port shift-hold-rx_port global-route-rx_strip detail-route-rx_strip final-rx_strip gds-rx_strip abstract-rx_port check-design-rx_port check-floorplan-rx_port check-floorplan-rx_strip \
  check-floorplan-cases cts-rx_strip scan-shift-rx_port scan-shift-rx_strip scan-shift-cases FORCE \
  $(foreach stage,$(STAGES),$(addprefix $(stage)-,$(LEVELS)))
.DELETE_ON_ERROR:
.SECONDARY:

all: place-rx_strip

# Runs a tool with its log beside the checkpoint, and shows the log's end when it fails.
logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# Runs a stage as logged does, unless its output is newer than its .inputs file ($<),
# whose time stamp moves only when the content of the stage's inputs changes. Make 4.4
# remakes a target whose prerequisite was remade in the same run even when that
# prerequisite's file is unchanged, so one stage rebuilt upstream, as after an
# interrupted run, would otherwise rerun every later stage on the same inputs. The lines
# that print a stage's figures from its log after it stand or run never fail the stage.
stage = if [ -f $@ ] && [ $@ -nt $< ]; then echo "$@ stands: its inputs have not changed since it was built"; \
  else $(call logged,$(1),$(2)); fi

# INPUT HASHES
# A stage reruns only when the content of its inputs changes. Each stage's .inputs file
# holds the hashes of its inputs and is rewritten only when they differ, so its time stamp
# follows content and not the time stamps of the inputs. Two makes that run side by side
# hash the same inputs, so each writes a file of its own and renames it whole.
$(FLOW_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# STAGES
$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.inputs
	$(call stage,$(@D)/synth.log,LEVEL=$* OUTPUT=$(@D) RTL="$(FLOW_RTL_$*)" yosys -c flow/synth.tcl)
	@grep -m1 -A0 "cells" $(@D)/synth_stat.txt || true

$(FLOW_BUILD)/%/scan.odb: $(FLOW_BUILD)/%/scan.inputs
	$(call stage,$(@D)/scan.log,LEVEL=$* $(OPENROAD) flow/scan_replace.tcl)
	@grep "replaced" $(@D)/scan.log || true

$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/floorplan.inputs
	$(call stage,$(@D)/floorplan.log,LEVEL=$* $(OPENROAD) flow/floorplan_$*.tcl)

$(FLOW_BUILD)/%/pdn.odb: $(FLOW_BUILD)/%/pdn.inputs
	$(call stage,$(@D)/pdn.log,LEVEL=$* $(OPENROAD) flow/pdn_$*.tcl)

$(FLOW_BUILD)/%/global_placed.odb: $(FLOW_BUILD)/%/global_placed.inputs
	$(call stage,$(@D)/global_place.log,LEVEL=$* $(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/%/stitched.odb: $(FLOW_BUILD)/%/stitched.inputs
	$(call stage,$(@D)/stitch.log,LEVEL=$* $(OPENROAD) flow/scan_stitch.tcl)
	@grep "^chain" $(@D)/stitch.log || true

# The chain order is read again by the shift simulation.
$(FLOW_BUILD)/%/scan_chains.tsv: $(FLOW_BUILD)/%/stitched.odb

$(FLOW_BUILD)/%/placed.odb: $(FLOW_BUILD)/%/placed.inputs
	$(call stage,$(@D)/place.log,LEVEL=$* $(OPENROAD) flow/place.tcl)
	@grep "^tns\|^wns\|^worst slack" $(@D)/place.log || true

# The top's clock tree is repaired with SS and FF loaded together.
$(FLOW_BUILD)/rx_strip/cts.odb: $(FLOW_BUILD)/rx_strip/cts.inputs
	$(call stage,$(@D)/cts.log,LEVEL=rx_strip $(OPENROAD) flow/cts_rx_strip.tcl)
	@grep "^tns\|^wns\|^worst slack" $(@D)/cts.log || true

$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/cts.inputs
	$(call stage,$(@D)/cts.log,LEVEL=$* $(OPENROAD) flow/cts.tcl)

GLOBAL_ROUTE_SCRIPT_rx_port = flow/global_route.tcl
GLOBAL_ROUTE_SCRIPT_rx_strip = flow/global_route_rx_strip.tcl

$(FLOW_BUILD)/%/global_routed.odb: $(FLOW_BUILD)/%/global_routed.inputs
	$(call stage,$(@D)/global_route.log,LEVEL=$* $(OPENROAD) $(GLOBAL_ROUTE_SCRIPT_$*))

# The partition's hold is repaired once more with the shift constraints before detailed
# routing; the top routes from its global-routed database.
$(FLOW_BUILD)/%/shift_held.odb: $(FLOW_BUILD)/%/shift_held.inputs
	$(call stage,$(@D)/shift_hold.log,LEVEL=$* $(OPENROAD) flow/shift_hold.tcl)
	@grep -A2 "^shift mode" $(@D)/shift_hold.log || true

ROUTE_FROM_rx_port = shift_held
ROUTE_FROM_rx_strip = global_routed
ROUTE_SCRIPT_rx_port = flow/detail_route.tcl
ROUTE_SCRIPT_rx_strip = flow/detail_route_rx_strip.tcl

# Most of the detailed router's memory is what glibc's allocator keeps after each
# worker. On the partition at 30% of the first iteration it held 7.6 GB on 4 threads
# and 8.3 GB on 8, and 2.3 GB on 4 with jemalloc, with the same violations, so the top
# routes with jemalloc (Debian package libjemalloc2).
ROUTE_ALLOCATOR := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV_rx_strip = LD_PRELOAD=$(ROUTE_ALLOCATOR)

$(FLOW_BUILD)/%/routed.odb: $(FLOW_BUILD)/%/routed.inputs
	@test -z "$(ROUTE_ENV_$*)" || test -f $(ROUTE_ALLOCATOR) || { echo "$(ROUTE_ALLOCATOR) is missing"; exit 1; }
	$(call stage,$(@D)/detail_route.log,$(ROUTE_ENV_$*) LEVEL=$* ROUTE_FROM=$(ROUTE_FROM_$*) $(OPENROAD) \
	  $(ROUTE_SCRIPT_$*))
	@grep "^router violations" $(@D)/detail_route.log || true

# The partition's final stage reads the scripted ECO's database, which repairs what the
# routed database still misses; the top's reads the routed database.
FINAL_FROM_rx_port = eco
FINAL_FROM_rx_strip = routed

$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/final.inputs
	$(call stage,$(@D)/final.log,LEVEL=$* FINAL_FROM=$(FINAL_FROM_$*) $(OPENROAD) flow/final.tcl)

$(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.spef $(FLOW_BUILD)/%/final.v: $(FLOW_BUILD)/%/final.odb ;

# The kit's cell layouts are read where they lie, with every LEF named by its full path.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
CELL_GDS = $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
PYTHON_EXE ?= python3

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/gds.inputs
	$(call stage,$(@D)/gds.log,$(PYTHON_EXE) flow/gds.py $* $(@D)/final.def $@.part \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt --top-via $(TOP_VIA_$*) $(GDS_OPTIONS_$*) --lef $(CELL_LEFS) $(MACRO_LEFS_$*) \
	  --gds $(CELL_GDS) $(MACRO_GDS_$*))
	@if [ -f $@.part ]; then mv $@.part $@; fi
	@tail -n 1 $(@D)/gds.log

# Each corner's timing is judged in a session with that corner alone.
define corner_timing
$(FLOW_BUILD)/%.$(1).timing: $(FLOW_BUILD)/%.odb flow/report.tcl
	$$(call logged,$$@,LEVEL=$$(patsubst %/,%,$$(dir $$*)) STAGE=$$(notdir $$*) CORNER=$(1) $$(OPENROAD) flow/report.tcl)
endef
$(foreach corner,SS TT FF,$(eval $(call corner_timing,$(corner))))

# Timing views are written one corner a session from the routed database with extracted
# parasitics, and the abstract with the slow view.
$(FLOW_BUILD)/rx_port/rx_port_%.lib: $(FLOW_BUILD)/rx_port/abstract.inputs
	$(call stage,$(@D)/abstract_$*.log,CORNER=$* LEVEL=rx_port $(OPENROAD) flow/abstract.tcl)

$(FLOW_BUILD)/rx_port/rx_port.lef: $(FLOW_BUILD)/rx_port/rx_port_SS.lib

# RX_PORT INPUTS
$(FLOW_BUILD)/rx_port/synth.inputs: $(FLOW_RTL_rx_port) flow/synth.tcl flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/scan.inputs: $(FLOW_BUILD)/rx_port/synth.v flow/scan_replace.tcl flow/kit.tcl flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/floorplan.inputs: $(FLOW_BUILD)/rx_port/scan.odb flow/floorplan_rx_port.tcl flow/kit.tcl \
  flow/rx_port.tcl constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_port/pdn.inputs: $(FLOW_BUILD)/rx_port/floorplan.odb flow/pdn_rx_port.tcl flow/kit.tcl flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/global_placed.inputs: $(FLOW_BUILD)/rx_port/pdn.odb flow/global_place.tcl flow/kit.tcl \
  flow/rx_port.tcl constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_port/stitched.inputs: $(FLOW_BUILD)/rx_port/global_placed.odb flow/scan_stitch.tcl flow/kit.tcl \
  flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/placed.inputs: $(FLOW_BUILD)/rx_port/stitched.odb flow/place.tcl flow/kit.tcl flow/rx_port.tcl \
  constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_port/cts.inputs: $(FLOW_BUILD)/rx_port/placed.odb flow/cts.tcl flow/kit.tcl flow/rx_port.tcl \
  constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_port/global_routed.inputs: $(FLOW_BUILD)/rx_port/cts.odb flow/global_route.tcl flow/kit.tcl \
  flow/rx_port.tcl constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_port/shift_held.inputs: $(FLOW_BUILD)/rx_port/global_routed.odb flow/shift_hold.tcl flow/kit.tcl \
  flow/rx_port.tcl constraints/rx_port_shift.sdc
$(FLOW_BUILD)/rx_port/routed.inputs: $(FLOW_BUILD)/rx_port/shift_held.odb flow/detail_route.tcl flow/kit.tcl \
  flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/final.inputs: $(FLOW_BUILD)/rx_port/eco.odb flow/final.tcl flow/kit.tcl flow/rx_port.tcl
$(FLOW_BUILD)/rx_port/gds.inputs: $(FLOW_BUILD)/rx_port/final.def flow/gds.py
$(FLOW_BUILD)/rx_port/abstract.inputs: $(FLOW_BUILD)/rx_port/final.odb $(FLOW_BUILD)/rx_port/final.spef \
  flow/abstract.tcl flow/kit.tcl flow/rx_port.tcl constraints/rx_port_func.sdc
TOP_VIA_rx_port = V5

# RX_STRIP INPUTS
# The top is synthesized with rx_port as a black box and placed with the partition's views.
$(FLOW_BUILD)/rx_strip/synth.inputs: $(FLOW_RTL_rx_strip) flow/synth.tcl flow/rx_strip.tcl
$(FLOW_BUILD)/rx_strip/scan.inputs: $(FLOW_BUILD)/rx_strip/synth.v flow/scan_replace.tcl flow/kit.tcl flow/rx_strip.tcl \
  $(FLOW_BUILD)/rx_port/rx_port.lef
$(FLOW_BUILD)/rx_strip/floorplan.inputs: $(FLOW_BUILD)/rx_strip/scan.odb flow/floorplan_rx_strip.tcl flow/kit.tcl \
  flow/rx_strip.tcl constraints/rx_strip_func.sdc $(FLOW_BUILD)/rx_port/rx_port.lef $(FLOW_BUILD)/rx_port/rx_port_SS.lib
$(FLOW_BUILD)/rx_strip/pdn.inputs: $(FLOW_BUILD)/rx_strip/floorplan.odb flow/pdn_rx_strip.tcl flow/kit.tcl flow/rx_strip.tcl
$(FLOW_BUILD)/rx_strip/global_placed.inputs: $(FLOW_BUILD)/rx_strip/pdn.odb flow/global_place.tcl flow/kit.tcl \
  flow/rx_strip.tcl constraints/rx_strip_func.sdc $(FLOW_BUILD)/rx_port/rx_port_SS.lib
$(FLOW_BUILD)/rx_strip/stitched.inputs: $(FLOW_BUILD)/rx_strip/global_placed.odb flow/scan_stitch.tcl flow/kit.tcl \
  flow/rx_strip.tcl
$(FLOW_BUILD)/rx_strip/placed.inputs: $(FLOW_BUILD)/rx_strip/stitched.odb flow/place.tcl flow/kit.tcl flow/rx_strip.tcl \
  constraints/rx_strip_func.sdc $(FLOW_BUILD)/rx_port/rx_port_SS.lib

$(FLOW_BUILD)/rx_strip/cts.inputs: $(FLOW_BUILD)/rx_strip/placed.odb flow/cts_rx_strip.tcl flow/repair_margins.tcl \
  flow/kit.tcl flow/rx_strip.tcl \
  constraints/rx_strip_func.sdc $(addprefix $(FLOW_BUILD)/rx_port/rx_port_,SS.lib FF.lib)

$(FLOW_BUILD)/rx_strip/global_routed.inputs: $(FLOW_BUILD)/rx_strip/cts.odb flow/global_route.tcl \
  flow/global_route_rx_strip.tcl flow/repair_margins.tcl flow/kit.tcl \
  flow/rx_strip.tcl constraints/rx_strip_func.sdc $(addprefix $(FLOW_BUILD)/rx_port/rx_port_,SS.lib FF.lib)
$(FLOW_BUILD)/rx_strip/routed.inputs: $(FLOW_BUILD)/rx_strip/global_routed.odb flow/detail_route.tcl \
  flow/detail_route_rx_strip.tcl flow/kit.tcl flow/rx_strip.tcl
$(FLOW_BUILD)/rx_strip/final.inputs: $(FLOW_BUILD)/rx_strip/routed.odb flow/final.tcl flow/kit.tcl flow/rx_strip.tcl
$(FLOW_BUILD)/rx_strip/gds.inputs: $(FLOW_BUILD)/rx_strip/final.def flow/gds.py $(FLOW_BUILD)/rx_port/final.gds
TOP_VIA_rx_strip = V8
MACRO_LEFS_rx_strip = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(abspath $(FLOW_BUILD)/rx_port/rx_port.lef)
MACRO_GDS_rx_strip = $(FLOW_BUILD)/rx_port/final.gds
GDS_OPTIONS_rx_strip = --allow-empty 'fakeram7_*'

# TARGETS
synth-rx_port: $(FLOW_BUILD)/rx_port/synth.v
scan-rx_port: $(FLOW_BUILD)/rx_port/scan.odb
floorplan-rx_port: $(FLOW_BUILD)/rx_port/floorplan.odb
pdn-rx_port: $(FLOW_BUILD)/rx_port/pdn.odb
global-place-rx_port: $(FLOW_BUILD)/rx_port/global_placed.odb
stitch-rx_port: $(FLOW_BUILD)/rx_port/stitched.odb
place-rx_port: $(FLOW_BUILD)/rx_port/placed.odb
synth-rx_strip: $(FLOW_BUILD)/rx_strip/synth.v
scan-rx_strip: $(FLOW_BUILD)/rx_strip/scan.odb
floorplan-rx_strip: $(FLOW_BUILD)/rx_strip/floorplan.odb
pdn-rx_strip: $(FLOW_BUILD)/rx_strip/pdn.odb
global-place-rx_strip: $(FLOW_BUILD)/rx_strip/global_placed.odb
stitch-rx_strip: $(FLOW_BUILD)/rx_strip/stitched.odb
place-rx_strip: $(FLOW_BUILD)/rx_strip/placed.odb
cts-rx_strip: $(FLOW_BUILD)/rx_strip/cts.odb
cts-rx_port: $(addprefix $(FLOW_BUILD)/rx_port/cts,.odb .SS.timing .FF.timing)
global-route-rx_port: $(addprefix $(FLOW_BUILD)/rx_port/global_routed,.odb .SS.timing .FF.timing)
shift-hold-rx_port: $(addprefix $(FLOW_BUILD)/rx_port/shift_held,.odb .SS.timing .FF.timing)
detail-route-rx_port: $(FLOW_BUILD)/rx_port/routed.odb
route-rx_port: detail-route-rx_port
final-rx_port: $(addprefix $(FLOW_BUILD)/rx_port/final,.odb .SS.timing .TT.timing .FF.timing)
gds-rx_port: $(FLOW_BUILD)/rx_port/final.gds
global-route-rx_strip: $(addprefix $(FLOW_BUILD)/rx_strip/global_routed,.odb .SS.timing .FF.timing)
detail-route-rx_strip: $(FLOW_BUILD)/rx_strip/routed.odb
final-rx_strip: $(addprefix $(FLOW_BUILD)/rx_strip/final,.odb .SS.timing .TT.timing .FF.timing)
gds-rx_strip: $(FLOW_BUILD)/rx_strip/final.gds
abstract-rx_port: $(FLOW_BUILD)/rx_port/rx_port.lef $(addprefix $(FLOW_BUILD)/rx_port/rx_port_,SS.lib TT.lib FF.lib)

# CHECKS
# The placed partition must have every endpoint constrained and every constraint matching
# something in both modes, every supply pin connected and every macro legal.
check-design-rx_port: $(FLOW_BUILD)/rx_port/placed.odb
	$(call logged,$(FLOW_BUILD)/rx_port/check_func.log,MODE=func LEVEL=rx_port $(OPENROAD) flow/check_design.tcl)
	$(call logged,$(FLOW_BUILD)/rx_port/check_shift.log,MODE=shift LEVEL=rx_port $(OPENROAD) flow/check_design.tcl)

check-floorplan-rx_port: $(FLOW_BUILD)/rx_port/placed.odb
	$(call logged,$(FLOW_BUILD)/rx_port/check_floorplan.log,LEVEL=rx_port $(OPENROAD) scripts/check_floorplan.tcl)
	@grep "^PASS\|^FAIL\|^NOTE" $(FLOW_BUILD)/rx_port/check_floorplan.log

check-floorplan-rx_strip: $(FLOW_BUILD)/rx_strip/placed.odb
	$(call logged,$(FLOW_BUILD)/rx_strip/check_floorplan.log,LEVEL=rx_strip $(OPENROAD) scripts/check_floorplan.tcl)
	@grep "^PASS\|^FAIL\|^NOTE" $(FLOW_BUILD)/rx_strip/check_floorplan.log

# The floorplan check must fail on each broken partition: a PHY pin moved to the east edge,
# a scan chain cut in the middle, a chain's lockup latch removed, an outline 20 um taller.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan-cases: $(FLOW_BUILD)/rx_port/placed.odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases under tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  log=$(FLOW_BUILD)/rx_port/check_$$(basename $$case .tcl).log; \
	  if LEVEL=rx_port CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed $$case"; exit 1; fi; \
	  grep "^FAIL" $$log; \
	done

# LAYOUT PICTURES
# make picture LEVEL=rx_strip STAGE=placed renders that checkpoint to
# runs/pictures/rx_strip_placed.png (scripts/layout_picture.py), and CONGESTION=REPORT
# draws a global router's overflowing cells over it. KLayout reads relative
# LEF paths from the DEF's folder, so the partition's abstract is given in full.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(if $(filter rx_strip,$(LEVEL)),$(PLATFORM_LEF)/fakeram7_256x256.lef $(abspath $(FLOW_BUILD)/rx_port/rx_port.lef))
PICTURE_WIDTH ?= 400

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb
	echo "read_db $<; write_def $@" | openroad -no_init -exit > /dev/null

picture: $(FLOW_BUILD)/$(LEVEL)/$(STAGE).def
	python3 scripts/layout_picture.py runs/pictures/$(LEVEL)_$(STAGE).png $(PICTURE_WIDTH) $< $(PICTURE_LEFS) \
	  $(if $(CONGESTION),--congestion $(CONGESTION))

# SCAN SHIFT
# The netlists are written from the databases and every chain is shifted in Verilator. The
# top runs with the partition's own netlist in all eight places.
SCAN_DIR := build/scan_shift
SCAN_CASES := $(wildcard tests/cases/scan_shift_*.tcl)

$(SCAN_DIR)/rx_port/rx_port.v: $(FLOW_BUILD)/rx_port/placed.odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,$(@D)/netlist.log,LEVEL=rx_port STAGE=placed NETLIST=$@ $(OPENROAD) scripts/scan_netlist.tcl)

$(SCAN_DIR)/rx_strip/rx_strip.v: $(FLOW_BUILD)/rx_strip/stitched.odb scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,$(@D)/netlist.log,LEVEL=rx_strip STAGE=stitched NETLIST=$@ $(OPENROAD) scripts/scan_netlist.tcl)

scan-shift-rx_port: $(SCAN_DIR)/rx_port/rx_port.v $(FLOW_BUILD)/rx_port/scan_chains.tsv
	python3 scripts/scan_shift.py --top rx_port --netlist $< --chains $(FLOW_BUILD)/rx_port/scan_chains.tsv \
	  --scan-clock core_clk --jobs $(THREADS) --work $(SCAN_DIR)/rx_port

scan-shift-rx_strip: $(SCAN_DIR)/rx_strip/rx_strip.v $(SCAN_DIR)/rx_port/rx_port.v $(FLOW_BUILD)/rx_strip/scan_chains.tsv
	python3 scripts/scan_shift.py --top rx_strip --netlist $< --chains $(FLOW_BUILD)/rx_strip/scan_chains.tsv \
	  --block rx_port:$(SCAN_DIR)/rx_port/rx_port.v:$(FLOW_BUILD)/rx_port/scan_chains.tsv \
	  --memory-model tb/models/fakeram7_256x256.sv --jobs $(THREADS) --work $(SCAN_DIR)/rx_strip

# The shift must fail on each broken partition netlist: a flop left out of its chain.
scan-shift-cases: $(FLOW_BUILD)/rx_port/placed.odb $(FLOW_BUILD)/rx_port/scan_chains.tsv
	@test -n "$(SCAN_CASES)" || { echo "no scan shift cases under tests/cases"; exit 1; }
	@for case in $(SCAN_CASES); do \
	  work=$(SCAN_DIR)/cases/$$(basename $$case .tcl); mkdir -p $$work; \
	  LEVEL=rx_port STAGE=placed NETLIST=$$work/rx_port.v CASE=$$case $(OPENROAD) scripts/scan_netlist.tcl \
	    > $$work/netlist.log 2>&1 || { tail -n 40 $$work/netlist.log; exit 1; }; \
	  if python3 scripts/scan_shift.py --top rx_port --netlist $$work/rx_port.v \
	      --chains $(FLOW_BUILD)/rx_port/scan_chains.tsv --scan-clock core_clk --jobs $(THREADS) \
	      --work $$work > $$work/shift.log 2>&1; then \
	    cat $$work/shift.log; echo "scan shift passed $$case"; exit 1; fi; \
	  grep "moved ahead" $$work/netlist.log; grep "^FAIL\|^scan shift" $$work/shift.log; \
	done

ci-flow: place-rx_port check-design-rx_port check-floorplan-rx_port check-floorplan-cases

FORCE:

-include mk/*.mk
