# Scan flush of the top's final netlist with the partition's in all four places

ifndef SIMULATE
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SIM_BUILD ?= build/sim_checks
SCAN_BUILD ?= $(SIM_BUILD)/scan
SCAN_TOP_NETLIST ?= build/canceller/final/canceller.v
SCAN_LANE_NETLIST ?= build/lane_group/final/lane_group.v
SCAN_TOP_STITCH_LOG ?= build/canceller/logs/scan_stitch.log
SCAN_LANE_STITCH_LOG ?= build/lane_group/logs/scan_stitch.log

SCAN_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MODELS := sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv
SCAN_BENCH := tests/scan/scan_flush_tb.sv

.PHONY: scan-chains scan-flush scan-flush-negative

# $(call scan_trace,TOP_NETLIST,OUT_DIR)
define scan_trace
	$(PYTHON) tests/scan/trace_chains.py --top $(1) --partition $(SCAN_LANE_NETLIST) \
	    --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(foreach model,$(SCAN_MODELS),--macro $(model)) \
	    --top-stitch-log $(SCAN_TOP_STITCH_LOG) --partition-stitch-log $(SCAN_LANE_STITCH_LOG) \
	    --out $(2)/chains.txt --report $(2)/chains.rpt
endef

# $(call scan_simulate,TOP_NETLIST,CHAINS_FILE,LOG)
# Passes only on exit 0, a closing PASS line and exactly 20 passing chains.
define scan_simulate
	$(SIMULATE) $(SIM_NO_TIMING) $(SIM_TOP) scan_flush_tb $(SCAN_BENCH) $(1) $(SCAN_LANE_NETLIST) $(SCAN_MODELS) \
	    $(SCAN_BUILD)/flavour_cells.v $(foreach model,$(SCAN_KIT_MODELS),$(SIM_CELL_LIBRARY) $(model)) \
	    +chains=$(2) > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) chain|SCAN FLUSH|rror' $(3) | head -n 40; \
	test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(3) && test $$(grep -c '^PASS chain' $(3)) -eq 20 \
	    || { echo "exit $$status, log ends:"; tail -n 3 $(3); false; }
endef

scan-chains:
	@mkdir -p $(SCAN_BUILD)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "FAIL no cell models under $(FLOW_HOME)"; exit 1; }
	$(call scan_trace,$(SCAN_TOP_NETLIST),$(SCAN_BUILD))
	$(PYTHON) tests/scan/flavour_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SCAN_BUILD)/flavour_cells.v \
	    $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

scan-flush: scan-chains
	@start=$$(date +%s); \
	$(call scan_simulate,$(SCAN_TOP_NETLIST),$(SCAN_BUILD)/chains.txt,$(SCAN_BUILD)/flush.log) \
	    || { echo "scan flush failed, log in $(SCAN_BUILD)/flush.log"; exit 1; }; \
	echo "scan flush took $$(( $$(date +%s) - start )) s"

# Each bad input must fail: the trace of a netlist with one flop bypassed
# (against the stitch log), the flush of that netlist against the chains
# traced from the real one, and the flush of the real one with chain 0 one
# flop longer than traced.
SCAN_NEGATIVE := $(SCAN_BUILD)/negative
scan-flush-negative: scan-chains
	@mkdir -p $(SCAN_NEGATIVE)
	$(PYTHON) tests/scan/break_chain.py $(SCAN_TOP_NETLIST) $(SCAN_NEGATIVE)/canceller.v
	@if $(call scan_trace,$(SCAN_NEGATIVE)/canceller.v,$(SCAN_NEGATIVE)) > $(SCAN_NEGATIVE)/trace.log; then \
	    echo "trace passed a bypassed flop"; exit 1; fi; grep '^FAIL' $(SCAN_NEGATIVE)/chains.rpt
	@if $(call scan_simulate,$(SCAN_NEGATIVE)/canceller.v,$(SCAN_BUILD)/chains.txt,$(SCAN_NEGATIVE)/bypassed.log); then \
	    echo "flush passed a bypassed flop"; exit 1; fi
	awk '$$1 == 0 { $$2 += 1 } { print }' $(SCAN_BUILD)/chains.txt > $(SCAN_NEGATIVE)/long_chains.txt
	@if $(call scan_simulate,$(SCAN_TOP_NETLIST),$(SCAN_NEGATIVE)/long_chains.txt,$(SCAN_NEGATIVE)/long.log); then \
	    echo "flush passed a wrong chain length"; exit 1; fi
	@echo "scan flush failed on every bad input"
