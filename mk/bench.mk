# TESTBENCH AND CASES

FLOW_HOME ?= /opt/orfs/flow

BENCH_DIR   := build/bench
BENCH_RUNS  := basic dll errors rxreset resets apb workload egress
BENCH_RTL    = rtl/rx_pkg.sv $(filter-out rtl/rx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB    := tb/rx_strip_tb.sv tb/phy_driver.sv tb/egress_monitor.sv tb/apb_master.sv
BENCH_SRAM  := tb/models/fakeram7_256x256.sv
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                 asap7sc7p5t_AO_RVT_TT_201020.v \
                 asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_BIN   := $(BENCH_DIR)/obj/Vrx_strip_tb

.PHONY: cases bench

cases:
	python3 model/rx_model.py --out tests/cases

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
	  --top-module rx_strip_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM) $(addprefix -v ,$(BENCH_CELLS)) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes when the last line it prints (Verilator's own "- " lines aside) is BENCH PASS.
bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +test=$$run +period_ns=1 > $(BENCH_DIR)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
	    echo "PASS $$run"; \
	  else \
	    echo "FAIL $$run: $$last"; failed=1; \
	  fi; \
	done; \
	grep -h "^FIGURE\|^LATENCY" $(BENCH_DIR)/*.log || true; \
	exit $$failed
