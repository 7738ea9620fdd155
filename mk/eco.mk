# ECO
# A scripted change on a level's routed database, written beside it as eco.odb. The
# router's first passes route only the nets whose cells or terminals the change touched.
# The final stage still reads routed.odb at both levels. ECO_INPUT, ECO_OUTPUT and
# ECO_HOLD_MARGIN (ps) in the environment run the script on another database or with
# another hold margin.
.PHONY: eco-rx_port eco-rx_strip

# The detailed router runs with the allocator of the level's detailed route.
$(FLOW_BUILD)/%/eco.odb: $(FLOW_BUILD)/%/eco.inputs
	@test -z "$(ROUTE_ENV_$*)" || test -f $(ROUTE_ALLOCATOR) || { echo "$(ROUTE_ALLOCATOR) is missing"; exit 1; }
	$(call stage,$(@D)/eco.log,$(ROUTE_ENV_$*) LEVEL=$* $(OPENROAD) flow/eco.tcl)
	@grep "^eco \|^router violations" $(@D)/eco.log || true

$(FLOW_BUILD)/rx_port/eco.inputs: $(FLOW_BUILD)/rx_port/routed.odb flow/eco.tcl scripts/write_views.tcl flow/kit.tcl flow/rx_port.tcl \
  constraints/rx_port_func.sdc
$(FLOW_BUILD)/rx_strip/eco.inputs: $(FLOW_BUILD)/rx_strip/routed.odb flow/eco.tcl scripts/write_views.tcl flow/kit.tcl flow/rx_strip.tcl \
  constraints/rx_strip_func.sdc $(addprefix $(FLOW_BUILD)/rx_port/rx_port_,SS.lib FF.lib)

eco-rx_port: $(FLOW_BUILD)/rx_port/eco.odb
eco-rx_strip: $(FLOW_BUILD)/rx_strip/eco.odb
