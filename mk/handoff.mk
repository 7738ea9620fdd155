# HAND-OFF VIEWS
# No file of build/flow is a prerequisite here, not even an order-only one. Make remakes
# an order-only prerequisite too, and each stage's .inputs rule runs on every call, so
# naming final.odb would rebuild the level from the first stage whose scripts have been
# edited in the working tree. Each recipe checks instead that its final files exist and
# stops when one is missing, and the targets are phony, so every call writes the
# views afresh from the databases as they stand.

HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-rx_port handoff-rx_strip

# INPUTS
HANDOFF_INPUTS_rx_port = $(addprefix $(FLOW_BUILD)/rx_port/,final.odb final.def final.gds final.v final.spef \
  rx_port.lef $(foreach corner,$(HANDOFF_CORNERS),rx_port_$(corner).lib)) build/signoff/rx_port/report.json
HANDOFF_INPUTS_rx_strip = $(addprefix $(FLOW_BUILD)/rx_strip/,final.odb final.def final.gds final.v final.spef) \
  $(addprefix $(FLOW_BUILD)/rx_port/,rx_port.lef $(foreach corner,$(HANDOFF_CORNERS),rx_port_$(corner).lib)) \
  build/signoff/rx_strip/report.json
HANDOFF_GDS_OPTIONS_rx_strip = --macro rx_port --macro fakeram7_256x256 $(GDS_OPTIONS_rx_strip)

# STEPS
# Each step runs with its log in build/handoff/logs and records its command against the
# views it wrote, for the manifest. Arguments: level, views written, log name, command.
handoff_step = $(call logged,$(HANDOFF_LOGS)/$(3).log,$(4)) && \
  for view in $(2); do printf '%s\t%s\n' $$view "$(strip $(4))" >> $(HANDOFF_LOGS)/$(1).commands; done

handoff_copy = cp $(2) $(HANDOFF_DIR)/$(3) && \
  printf '%s\t%s\n' $(3) "cp $(2)" >> $(HANDOFF_LOGS)/$(1).commands

# Each read-back prints its PASS, FAIL and NOTE lines and keeps them for the manifest.
# Arguments: level, log name, command.
handoff_check = $(call logged,$(HANDOFF_LOGS)/$(2).log,$(3)) && \
  grep "^PASS\|^FAIL\|^NOTE" $(HANDOFF_LOGS)/$(2).log | tee -a $(HANDOFF_LOGS)/$(1).checks.part

define handoff_start
	@missing=0; for file in $(HANDOFF_INPUTS_$(1)); do \
	  test -f $$file || { echo "handoff-$(1): $$file is missing"; missing=1; }; done; \
	  test $$missing = 0 || { echo "handoff-$(1): the views cannot be built without these files"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/MANIFEST.txt $(HANDOFF_DIR)/$(1).* $(HANDOFF_DIR)/$(1)_* $(HANDOFF_LOGS)/$(1).*
	git rev-parse HEAD > $(HANDOFF_LOGS)/$(1).commit
	git status --porcelain > $(HANDOFF_LOGS)/$(1).status
endef

# Copies, constraints and read-backs that both levels share.
define handoff_common
	$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/final.gds,$(1).gds)
	$(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/final.v,$(1).v)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,$(1),$(FLOW_BUILD)/$(1)/final.spef,$(1)_$$corner.spef) || exit 1; done
	for mode in func shift; do $(call handoff_step,$(1),$(1)_$$mode.sdc,sdc_$(1)_$$mode, \
	  LEVEL=$(1) MODE=$$mode SDC=$(HANDOFF_DIR)/$(1)_$$mode.sdc $(OPENROAD) scripts/handoff_sdc.tcl) || exit 1; done

	$(call handoff_check,$(1),gds_$(1),$(PYTHON_EXE) scripts/handoff_gds.py $(1) $(HANDOFF_DIR)/$(1).gds \
	  $(FLOW_BUILD)/$(1)/final.def $(HANDOFF_GDS_OPTIONS_$(1)))
	$(call handoff_check,$(1),lef_$(1),LEVEL=$(1) LEF=$(HANDOFF_DIR)/$(1).lef $(OPENROAD) scripts/handoff_lef.tcl)
	for corner in $(HANDOFF_CORNERS); do $(call handoff_check,$(1),liberty_$(1)_$$corner,LEVEL=$(1) CORNER=$$corner \
	  LIBERTY=$(HANDOFF_DIR)/$(1)_$$corner.lib NETLIST=$(HANDOFF_DIR)/$(1).v $(HANDOFF_STA) scripts/handoff_liberty.tcl) \
	  || exit 1; done
	@echo "functional timing is compared with the sign-off at SS and FF, and the shift constraints are read at SS"
	for run in func:SS func:FF shift:SS; do mode=$${run%:*}; corner=$${run#*:}; \
	  $(call handoff_check,$(1),timing_$(1)_$${mode}_$$corner,LEVEL=$(1) MODE=$$mode CORNER=$$corner \
	  NETLIST=$(HANDOFF_DIR)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)_$$corner.spef SDC=$(HANDOFF_DIR)/$(1)_$$mode.sdc \
	  REPORT=build/signoff/$(1)/report.json TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(HANDOFF_STA) scripts/handoff_timing.tcl) \
	  || exit 1; done

	mv $(HANDOFF_LOGS)/$(1).checks.part $(HANDOFF_LOGS)/$(1).checks
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)
endef

# PARTITION
# Its abstract and timing views are the ones that the top was built with.
handoff-rx_port:
	$(call handoff_start,rx_port)
	$(call handoff_copy,rx_port,$(FLOW_BUILD)/rx_port/rx_port.lef,rx_port.lef)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_copy,rx_port,$(FLOW_BUILD)/rx_port/rx_port_$$corner.lib,rx_port_$$corner.lib) || exit 1; done
	$(call handoff_common,rx_port)

# TOP
# Its timing views are written one corner a session, and the abstract with the slow one.
handoff-rx_strip:
	$(call handoff_start,rx_strip)
	for corner in $(HANDOFF_CORNERS); do views=rx_strip_$$corner.lib; test $$corner = SS && views="$$views rx_strip.lef"; \
	  $(call handoff_step,rx_strip,$$views,views_rx_strip_$$corner, \
	  LEVEL=rx_strip CORNER=$$corner VIEWS=$(HANDOFF_DIR) $(OPENROAD) scripts/handoff_views.tcl) || exit 1; done
	$(call handoff_common,rx_strip)

handoff: handoff-rx_port .WAIT handoff-rx_strip
