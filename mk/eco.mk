# ECO
# A scripted change on a level's routed database, written beside it as eco.odb. The
# router's first passes route only the nets whose cells or terminals the change touched.
# The partition's final stage reads eco.odb, and the top's reads routed.odb. ECO_INPUT, ECO_OUTPUT and
# ECO_HOLD_MARGIN (ps) in the environment run the script on another database or with
# another hold margin.
.PHONY: eco-rx_port eco-rx_strip

# The session runs with the C library's allocator, not with the one of the top's detailed
# route. Every ECO session of the top that ran with jemalloc stopped: with segmentation
# faults in the timer's parasitics (twice) and in dbWire::destroy, and with
# "basic_string: construction from null is not valid" while the router read the design.
# The same script on the same routed top with the C library's allocator, on 2 threads,
# read the design and ended pin access (run record "Repair margins at the partition pins
# and the ECO's allocator").
# The stage runs in two sessions: flow/eco.tcl repairs, legalizes and routes the touched
# nets, and flow/eco_route.tcl routes its database again in a session of its own, which
# clears what the first router left between kept and rerouted wires, then judges and
# writes the result.
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco.inputs
	$(call stage,$(@D)/eco.log,{ LEVEL=$* $(OPENROAD) flow/eco.tcl && LEVEL=$* $(OPENROAD) flow/eco_route.tcl; })
	@grep "^eco \|^router violations" $(@D)/eco.log || true

$(FLOW_BUILD)/rx_port/eco.inputs: $(FLOW_BUILD)/rx_port/routed.odb flow/eco.tcl flow/eco_margins.tcl flow/eco_route.tcl scripts/write_views.tcl flow/kit.tcl flow/rx_port.tcl \
  constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_strip/eco.inputs: $(FLOW_BUILD)/rx_strip/routed.odb flow/eco.tcl flow/eco_margins.tcl flow/eco_route.tcl scripts/write_views.tcl flow/kit.tcl flow/rx_strip.tcl \
  constraints/rx_strip_func.sdc $(addprefix $(FLOW_BUILD)/rx_port/rx_port_,SS.lib FF.lib)

eco-rx_port: $(FLOW_BUILD)/rx_port/eco.odb
eco-rx_strip: $(FLOW_BUILD)/rx_strip/eco.odb
