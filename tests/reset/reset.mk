# Four-state reset of the whole canceller, from the RTL and from the synthesized netlists

ifndef SIMULATE
include tools/tools.mk
endif
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

SIM_BUILD ?= build/sim_checks
RESET_BUILD ?= $(SIM_BUILD)/reset
RESET_DESIGN ?= designs/canceller.json
RESET_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(RESET_DESIGN)'))['files']))")
RESET_MODELS := sim/cells/ICGx1_ASAP7_75t_R.sv sim/macros/fakeram_256x64.sv sim/macros/fakeregfile_128x64.sv
RESET_BENCH := tests/reset/reset_xcheck_tb.sv
RESET_TOP_NETLIST ?= build/canceller/synth/canceller.v
RESET_LANE_NETLIST ?= build/lane_group/synth/lane_group.v
RESET_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: reset-xcheck reset-xcheck-gates reset-xcheck-negative

# $(call reset_run,NAME,FILES AND OPTIONS,PLUSARGS)
# Passes only on exit 0 and the closing PASS line.
define reset_run
	$(SIMULATE) $(SIM_TOP) reset_xcheck_tb $(RESET_BENCH) $(2) $(3) > $(RESET_BUILD)/$(1).log 2>&1; \
	status=$$?; grep -E '^FAIL|^RESET XCHECK|^accumulator bits|rror' $(RESET_BUILD)/$(1).log | sed 's|^|$(1): |'; \
	test $$status -eq 0 && grep -q '^RESET XCHECK PASS' $(RESET_BUILD)/$(1).log \
	    || { echo "$(1): exit $$status, log ends:"; tail -n 3 $(RESET_BUILD)/$(1).log; false; }
endef

# Two starts: all X, and all X but for the partitions' window enables off and
# freeze bits on until reset reaches them
# $(call reset_both,PREFIX,FILES AND OPTIONS)
define reset_both
	@mkdir -p $(RESET_BUILD)
	@failed=0; start=$$(date +%s); \
	{ $(call reset_run,$(1)x_start,$(2),); } || failed=1; \
	{ $(call reset_run,$(1)windows_off,$(2),+windows_off_at_power_up); } || failed=1; \
	echo "took $$(( $$(date +%s) - start )) s, logs in $(RESET_BUILD)"; exit $$failed
endef

reset-xcheck:
	@test -n "$(RESET_RTL)" || { echo "FAIL no RTL list from $(RESET_DESIGN)"; exit 1; }
	$(call reset_both,rtl_,$(RESET_RTL) $(RESET_MODELS))

RESET_GATES := $(RESET_BUILD)/gates
reset-xcheck-gates:
	@test -n "$(RESET_KIT_MODELS)" || { echo "FAIL no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(RESET_GATES)
	$(PYTHON) tests/reset/gate_probes.py $(RESET_LANE_NETLIST) $(RESET_GATES)/accumulators.svh
	$(PYTHON) tests/scan/flavour_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(RESET_GATES)/flavour_cells.v \
	    $(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST)
	$(call reset_both,gates_,$(SIM_NO_TIMING) $(SIM_DEFINE) GATES $(SIM_INCLUDE_DIR)$(RESET_GATES) \
	    $(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST) $(RESET_MODELS) $(RESET_GATES)/flavour_cells.v \
	    $(foreach model,$(RESET_KIT_MODELS),$(SIM_CELL_LIBRARY) $(model)))

# Each copy must fail: the partition without reset in its window clock gates
# (seen only from the power-up start, because X enables let X clock edges
# clear the taps), and the deskew without the reset of its trained flag.
RESET_NEGATIVE := $(RESET_BUILD)/negative
RESET_NO_GATE_RESET := $(RESET_NEGATIVE)/no_gate_reset
RESET_NO_TRAINED_RESET := $(RESET_NEGATIVE)/no_trained_reset
reset-xcheck-negative:
	@test -n "$(RESET_RTL)" || { echo "FAIL no RTL list from $(RESET_DESIGN)"; exit 1; }
	@mkdir -p $(RESET_NO_GATE_RESET) $(RESET_NO_TRAINED_RESET)
	sed 's/((float_enable\[window\] & ~window_hold\[window\]) | reset)/(float_enable[window] \& ~window_hold[window])/' \
	    rtl/lane_group/lane_group.sv > $(RESET_NO_GATE_RESET)/lane_group.sv
	sed '/^      trained          <= 1.b0;/d' rtl/top/group_deskew.sv > $(RESET_NO_TRAINED_RESET)/group_deskew.sv
	@! cmp -s rtl/lane_group/lane_group.sv $(RESET_NO_GATE_RESET)/lane_group.sv || { echo "gate reset not removed"; exit 1; }
	@! cmp -s rtl/top/group_deskew.sv $(RESET_NO_TRAINED_RESET)/group_deskew.sv || { echo "trained reset not removed"; exit 1; }
	@if { $(call reset_run,negative/no_gate_reset/windows_off,\
	        $(subst rtl/lane_group/lane_group.sv,$(RESET_NO_GATE_RESET)/lane_group.sv,$(RESET_RTL)) $(RESET_MODELS),\
	        +windows_off_at_power_up); }; then echo "passed without the gate reset"; exit 1; fi
	@grep -q '^FAIL ACCUMULATORS' $(RESET_NO_GATE_RESET)/windows_off.log || { echo "no X accumulator seen"; exit 1; }
	@if { $(call reset_run,negative/no_trained_reset/x_start,\
	        $(subst rtl/top/group_deskew.sv,$(RESET_NO_TRAINED_RESET)/group_deskew.sv,$(RESET_RTL)) $(RESET_MODELS),); }; \
	    then echo "passed without the trained reset"; exit 1; fi
	@grep -q '^FAIL ADAPTER_RX_VALID' $(RESET_NO_TRAINED_RESET)/x_start.log || { echo "no X on adapter_rx_valid seen"; exit 1; }
	@echo "reset check failed on every copy"
