# SHIFT-MODE VIEWS
# The partition's shift-mode timing views are written like the functional ones, one corner
# a session from the routed database with extracted parasitics, but from the shift
# constraints. The top's shift analysis reads them in place of the functional views.
.PHONY: shift-views-rx_port

$(FLOW_BUILD)/rx_port/rx_port_shift_%.lib: $(FLOW_BUILD)/rx_port/abstract_shift.inputs
	$(call logged,$(@D)/abstract_shift_$*.log,MODE=shift CORNER=$* LEVEL=rx_port OUTPUT=$(@D) $(OPENROAD) flow/abstract.tcl)

$(FLOW_BUILD)/rx_port/abstract_shift.inputs: $(FLOW_BUILD)/rx_port/final.odb $(FLOW_BUILD)/rx_port/final.spef \
  flow/abstract.tcl flow/kit.tcl flow/rx_port.tcl constraints/rx_port_shift.sdc

shift-views-rx_port: $(addprefix $(FLOW_BUILD)/rx_port/rx_port_shift_,SS.lib TT.lib FF.lib)
