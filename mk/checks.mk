# OWN CHECKS
# The targets that signoff does not measure, judged on the databases of one stage of both
# levels (CHECK_STAGE), or on netlists and parasitics given by name. The flat checks link
# every partition's netlist under the top's and read its parasitics under each instance.
CHECK_STAGE ?= final
CHECK_BUILD := build/checks
PORT_ODB ?= $(FLOW_BUILD)/rx_port/$(CHECK_STAGE).odb
TOP_ODB ?= $(FLOW_BUILD)/rx_strip/$(CHECK_STAGE).odb
PORT_NETLIST ?= $(CHECK_BUILD)/rx_port/$(CHECK_STAGE).v
PORT_SPEF ?= $(CHECK_BUILD)/rx_port/$(CHECK_STAGE).spef
TOP_NETLIST ?= $(CHECK_BUILD)/rx_strip/$(CHECK_STAGE).v
TOP_SPEF ?= $(CHECK_BUILD)/rx_strip/$(CHECK_STAGE).spef
CLOCK_TREE_BUILT ?= $(if $(filter synth scan floorplan pdn global_placed stitched placed,$(CHECK_STAGE)),0,1)
CHECK_TIMEOUT ?= 3600

STA = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -exit -threads $(THREADS)
FLAT_INPUTS = TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SPEF) \
  CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT)
FLAT_VIEWS = $(TOP_NETLIST) $(PORT_NETLIST) $(TOP_SPEF) $(PORT_SPEF)

# Runs one check session with its log, prints its verdict lines, and fails with it. A
# session that ends in an error before any verdict gets a FAIL line of its own.
# Arguments: log name, then environment, tool and script.
check_run = log=$(CHECK_BUILD)/$(1).log; mkdir -p $(CHECK_BUILD); \
  if $(2) > $$log 2>&1; then grep "^PASS\|^FAIL\|^NOTE" $$log; \
  else grep "^PASS\|^FAIL\|^NOTE" $$log; tail -n 3 $$log | grep -v "^PASS\|^FAIL"; \
    grep -q "^FAIL" $$log || echo "FAIL own_checks: $(1) ended in an error without a verdict" | tee -a $$log; \
    echo "$(1) failed, see $$log"; status=1; fi

.PHONY: checks check-boundary-model check-flat-timing check-capture-skew check-clock-insertion check-cut-through check-cells \
  check-phy-ports check-case-phy-ports check-shift-exceptions check-case-shift-exceptions \
  check-cases check-case-flat-timing check-case-capture-skew check-case-clock-insertion \
  check-case-cut-through check-case-slvt-share check-case-partition-utilization

# VIEWS FOR THE FLAT SESSIONS
$(CHECK_BUILD)/%/$(CHECK_STAGE).v $(CHECK_BUILD)/%/$(CHECK_STAGE).spef: $(FLOW_BUILD)/%/$(CHECK_STAGE).odb \
  scripts/write_views.tcl
	@mkdir -p $(@D)
	$(call logged,$(@D)/views_$(CHECK_STAGE).log,LEVEL=$* ODB=$< VIEWS=$(@D)/$(CHECK_STAGE) $(OPENROAD) scripts/write_views.tcl)

# CHECKS
# Flat timing runs one session for each mode and corner, as signoff does.
check-flat-timing: $(FLAT_VIEWS)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  $(call check_run,flat_timing_$${mode}_$${corner},MODE=$$mode CORNER=$$corner $(FLAT_INPUTS) \
	    $(STA) scripts/check_flat_timing.tcl); \
	done; done; exit $$status

check-capture-skew: $(FLAT_VIEWS)
	@status=0; for corner in SS FF; do \
	  $(call check_run,capture_skew_$${corner},CORNER=$$corner $(FLAT_INPUTS) $(STA) scripts/check_capture_skew.tcl); \
	done; exit $$status

check-clock-insertion: $(FLAT_VIEWS)
	@status=0; $(call check_run,clock_insertion_SS,CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_clock_insertion.tcl); \
	exit $$status

check-cut-through: $(FLAT_VIEWS)
	@status=0; $(call check_run,cut_through_SS,CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_cut_through.tcl); \
	exit $$status

# The partition's timing model against the flat session, per interface, as the margin
# that the top's repair must keep at the partition pins. A measurement: its lines are NOTE.
check-boundary-model: $(FLAT_VIEWS)
	@status=0; for corner in SS FF; do \
	  $(call check_run,boundary_model_$${corner},CORNER=$$corner $(FLAT_INPUTS) \
	    PORT_MODEL=$(FLOW_BUILD)/rx_port/rx_port_$${corner}.lib $(STA) scripts/check_boundary_model.tcl); \
	done; exit $$status

check-cells: $(PORT_ODB) $(TOP_ODB)
	@status=0; $(call check_run,cells,PORT_ODB=$(PORT_ODB) TOP_ODB=$(TOP_ODB) timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) scripts/check_cells.tcl); exit $$status

# The PHY, rx_clk and rx_rst_n ports, drawn on the partitions' pins: where sign-off's
# electrical and parasitics items cannot see behind the partition's edge.
check-phy-ports: $(PORT_ODB) $(TOP_ODB)
	@status=0; $(call check_run,phy_ports,PORT_ODB=$(PORT_ODB) TOP_ODB=$(TOP_ODB) timeout $(CHECK_TIMEOUT) \
	  $(OPENROAD) scripts/check_phy_ports.tcl); exit $$status

# The shift constraints' false paths that end on register pins lie inside scan_clk; the
# check proves on each level's database that every such pin is the D pin of a scan flop
# whose SE the shift constraints hold at 1.
check-shift-exceptions: $(PORT_ODB) $(TOP_ODB)
	@status=0; for level in rx_port rx_strip; do \
	  odb=$$( [ $$level = rx_port ] && echo $(PORT_ODB) || echo $(TOP_ODB) ); \
	  $(call check_run,shift_exceptions_$${level},LEVEL=$$level ODB=$$odb timeout $(CHECK_TIMEOUT) \
	    $(OPENROAD) scripts/check_shift_exceptions.tcl); \
	done; exit $$status

# Every check runs, and the misses are gathered as rows for signoff/pending.
CHECK_LOGS = cells.log phy_ports.log shift_exceptions_rx_port.log shift_exceptions_rx_strip.log cut_through_SS.log clock_insertion_SS.log capture_skew_SS.log capture_skew_FF.log \
  $(foreach mode,func shift,$(foreach corner,SS FF,flat_timing_$(mode)_$(corner).log))

checks:
	@status=0; for check in check-cells check-phy-ports check-shift-exceptions check-cut-through check-clock-insertion \
	  check-capture-skew check-flat-timing; do $(MAKE) --no-print-directory $$check || status=1; done; \
	cd $(CHECK_BUILD) && cat $(CHECK_LOGS) | grep "^FAIL" | sed 's/^FAIL \([^:]*\): /\1  /' | sort -u \
	  > pending_rows.txt; cd - > /dev/null; \
	echo "rows for signoff/pending in $(CHECK_BUILD)/pending_rows.txt:"; cat $(CHECK_BUILD)/pending_rows.txt; \
	exit $$status

# BAD INPUTS
# Each check must fail on its broken design under tests/cases, with the named target's
# FAIL line, and not by crashing.
check_case = log=$(CHECK_BUILD)/case_$(1).log; mkdir -p $(CHECK_BUILD); \
  if CASE=tests/cases/$(1).tcl $(2) > $$log 2>&1; then echo "$(1): the check passed"; exit 1; fi; \
  for pattern in $(3); do \
    grep "$$pattern" $$log || { tail -n 5 $$log; echo "$(1): no line matches '$$pattern'"; exit 1; }; \
  done

check-case-flat-timing: $(FLAT_VIEWS)
	@$(call check_case,flat_timing_slow_beat,MODE=func CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_flat_timing.tcl,'^FAIL flat_timing: func SS setup' '^u_port_5 \+-[0-9]' '^FAIL flat_parasitics: 12 drivers of a load without parasitics')

check-case-capture-skew: $(FLAT_VIEWS)
	@$(call check_case,capture_skew_late_bit,CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_capture_skew.tcl,'^FAIL capture_skew: port 3 lane 2')

check-case-clock-insertion: $(FLAT_VIEWS)
	@$(call check_case,clock_insertion_slow_branch,CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_clock_insertion.tcl,'^FAIL rx_clk_insertion: port 6')

check-case-cut-through: $(FLAT_VIEWS)
	@$(call check_case,cut_through_extra_stages,CORNER=SS $(FLAT_INPUTS) $(STA) scripts/check_cut_through.tcl,'^FAIL cut_through: port 2')

check-case-slvt-share: $(PORT_ODB) $(TOP_ODB)
	@$(call check_case,slvt_share_fast_partition,PORT_ODB=$(PORT_ODB) TOP_ODB=$(TOP_ODB) $(OPENROAD) scripts/check_cells.tcl,'^FAIL slvt_share: rx_port')

check-case-phy-ports: $(PORT_ODB) $(TOP_ODB)
	@$(call check_case,phy_ports_moved_pin,PORT_ODB=$(PORT_ODB) TOP_ODB=$(TOP_ODB) $(OPENROAD) scripts/check_phy_ports.tcl,'^FAIL phy_port_joins: .*phy_data_3\[7\]' '^FAIL phy_port_buffers: .*phy_valid_0\[2\]')

check-case-shift-exceptions: $(PORT_ODB)
	@$(call check_case,shift_exceptions_scan_en_low,LEVEL=rx_port ODB=$(PORT_ODB) $(OPENROAD) scripts/check_shift_exceptions.tcl,'^FAIL shift_exceptions: set_false_path at constraints/rx_port_shift.sdc:52: 9 of 9 pins unproved')
	@$(call check_case,shift_exceptions_si_pin,LEVEL=rx_port ODB=$(PORT_ODB) $(OPENROAD) scripts/check_shift_exceptions.tcl,'^FAIL shift_exceptions: set_false_path at tests/cases/shift_exceptions_si_pin.tcl:4: .* is not the D pin of a scan flop')

check-case-partition-utilization: $(PORT_ODB) $(TOP_ODB)
	@$(call check_case,partition_utilization_sparse,PORT_ODB=$(PORT_ODB) TOP_ODB=$(TOP_ODB) $(OPENROAD) scripts/check_cells.tcl,'^FAIL partition_utilization: .*against 58% within')

check-cases:
	@status=0; for check in check-case-slvt-share check-case-partition-utilization check-case-phy-ports \
	  check-case-shift-exceptions check-case-cut-through \
	  check-case-clock-insertion check-case-capture-skew check-case-flat-timing; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# HOLD BUFFERS BY CAUSE
# make hold-buffers LEVEL=rx_strip STAGE=cts counts the repair's hold buffers of one
# checkpoint by what they feed: scan inputs, SRAM inputs or functional paths. The
# checkpoint is read as it stands and never rebuilt.
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(CHECK_BUILD)
	$(call logged,$(CHECK_BUILD)/hold_buffers_$(LEVEL)_$(STAGE).log,ODB=$(FLOW_BUILD)/$(LEVEL)/$(STAGE).odb \
	  $(OPENROAD) scripts/count_hold_buffers.tcl)
	@grep "hold buffers\|^  \|^PASS\|^FAIL" $(CHECK_BUILD)/hold_buffers_$(LEVEL)_$(STAGE).log
