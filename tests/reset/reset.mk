# Four-state reset of the whole canceller, from the RTL, the synthesized and the final netlists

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
RESET_FINAL_TOP_NETLIST ?= build/signoff/canceller/layout/final.v
RESET_FINAL_LANE_NETLIST ?= build/signoff/lane_group/layout/final.v
RESET_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

.PHONY: reset-xcheck reset-xcheck-gates reset-xcheck-final reset-xcheck-negative reset-xcheck-final-negative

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

# Probes and LVT and SLVT wrappers for a pair of netlists
# $(call reset_netlist_setup,FOLDER,TOP_NETLIST,PARTITION_NETLIST)
define reset_netlist_setup
	@test -n "$(RESET_KIT_MODELS)" || { echo "FAIL no cell models under $(FLOW_HOME)"; exit 1; }
	@mkdir -p $(1)
	$(PYTHON) tests/reset/gate_probes.py $(3) $(1)/accumulators.svh
	$(PYTHON) tests/scan/flavour_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(1)/flavour_cells.v $(2) $(3)
endef

# $(call reset_netlist_files,FOLDER,TOP_NETLIST,PARTITION_NETLIST)
reset_netlist_files = $(SIM_NO_TIMING) $(SIM_DEFINE) GATES $(SIM_INCLUDE_DIR)$(1) $(2) $(3) \
    $(RESET_MODELS) $(1)/flavour_cells.v $(foreach model,$(RESET_KIT_MODELS),$(SIM_CELL_LIBRARY) $(model))

RESET_GATES := $(RESET_BUILD)/gates
reset-xcheck-gates:
	$(call reset_netlist_setup,$(RESET_GATES),$(RESET_TOP_NETLIST),$(RESET_LANE_NETLIST))
	$(call reset_both,gates_,$(call reset_netlist_files,$(RESET_GATES),$(RESET_TOP_NETLIST),$(RESET_LANE_NETLIST)))

# Routed netlists of both sign-off runs. The top instantiates lane_group, so
# the partition's netlist is read with it, and the testbench holds scan_en
# and scan_in at 0 through the scan flops.
RESET_FINAL := $(RESET_BUILD)/final
reset-xcheck-final:
	$(call reset_netlist_setup,$(RESET_FINAL),$(RESET_FINAL_TOP_NETLIST),$(RESET_FINAL_LANE_NETLIST))
	$(call reset_both,final_,$(call reset_netlist_files,$(RESET_FINAL),$(RESET_FINAL_TOP_NETLIST),$(RESET_FINAL_LANE_NETLIST)))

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

# The routed netlists must fail with one flop of either level fed from its
# own QN: an accumulator bit of the partition, and the deskew's trained flag.
RESET_FINAL_NEGATIVE := $(RESET_BUILD)/final_negative
RESET_LOST_ACCUMULATOR := $(RESET_FINAL_NEGATIVE)/lost_accumulator
RESET_LOST_TRAINED := $(RESET_FINAL_NEGATIVE)/lost_trained
reset-xcheck-final-negative:
	$(call reset_netlist_setup,$(RESET_FINAL_NEGATIVE),$(RESET_FINAL_TOP_NETLIST),$(RESET_FINAL_LANE_NETLIST))
	@mkdir -p $(RESET_LOST_ACCUMULATOR) $(RESET_LOST_TRAINED)
	$(PYTHON) tests/reset/remove_flop_reset.py $(RESET_FINAL_LANE_NETLIST) $(RESET_LOST_ACCUMULATOR)/lane_group.v \
	    'g_wire[0].u_taps.g_dense[0].g_tap[0].u_tap.accumulator[0]$$'
	$(PYTHON) tests/reset/remove_flop_reset.py $(RESET_FINAL_TOP_NETLIST) $(RESET_LOST_TRAINED)/canceller.v \
	    'u_group_deskew.trained$$'
	@if { $(call reset_run,final_negative/lost_accumulator/x_start,\
	        $(call reset_netlist_files,$(RESET_FINAL_NEGATIVE),$(RESET_FINAL_TOP_NETLIST),$(RESET_LOST_ACCUMULATOR)/lane_group.v),); }; \
	    then echo "passed with an accumulator flop that never leaves X"; exit 1; fi
	@grep -q '^FAIL ACCUMULATORS0 ' $(RESET_LOST_ACCUMULATOR)/x_start.log || { echo "no X accumulator seen"; exit 1; }
	@if { $(call reset_run,final_negative/lost_trained/x_start,\
	        $(call reset_netlist_files,$(RESET_FINAL_NEGATIVE),$(RESET_LOST_TRAINED)/canceller.v,$(RESET_FINAL_LANE_NETLIST)),); }; \
	    then echo "passed with a trained flag that never leaves X"; exit 1; fi
	@grep -q '^FAIL ADAPTER_RX_VALID' $(RESET_LOST_TRAINED)/x_start.log || { echo "no X on adapter_rx_valid seen"; exit 1; }
	@echo "reset check failed on every routed copy"
