# Tool commands and options; the Makefile names only the variables below

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis: tools/synth.tcl takes key=value words
SYNTHESIZE = timeout 3600 $(GATESYN) tools/synth.tcl

# Layout: one Tcl script a stage, with OpenROAD's commands
# LAYOUT_SETTINGS names the folder of settings that only this tool takes, which
# a stage sources by name
LAYOUT = timeout 3600 env LAYOUT_SETTINGS=tools/layout $(LAYPNR) -exit -no_splash -no_init -threads $(THREADS)

# Simulation in four states, every register and memory from X
# $(SIMULATE) $(SIM_TOP) TB FILES $(SIM_CELL_LIBRARY) CELLS.v ... +PLUSARGS
SIM_THREADS ?= 3
SIM_TIMEOUT_S ?= 1800
SIMULATE = timeout $(SIM_TIMEOUT_S) $(POPPY) sim --threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_TOP = --top
SIM_DEFINE = -D
SIM_INCLUDE_DIR = +incdir+
SIM_CELL_LIBRARY = -v
SIM_NO_TIMING = -nospecify

# Equivalence of the last layout netlist with the RTL
# $(call prove_equal,TOP,RTL_FILES,NETLIST,STAGES,WORK,CLOCKS,CONSTANTS,REMOVED_OUTPUTS)
# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
EQCHECK_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib)) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
EQCHECK_BUDGET_S ?= 1800

define prove_equal
	rm -rf $(5) && mkdir -p $(5)/in/ref $(5)/in/net
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQCHECK_LIBERTY),--lib $(lib)) \
	    $(foreach port,$(8),--remove-port $(port)) --findings $(5)/in/ref/findings.txt \
	    -o $(5)/in/ref/ref.v $(2) > $(5)/ref.log 2>&1
	python3 scripts/drop_outputs.py $(3) $(5)/in/net/net.v $(8)
	cp -r $(4) $(5)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref/ref.v', 'in/ref/ref.v.boxes']"; \
	  echo "  - ['in/net/net.v', 'in/ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "constants: {$(7)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'check.log'"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml
endef

# Short target names used in CI
eqcheck-lane_group: equivalence-lane_group
.PHONY: eqcheck-lane_group

# Equivalence of two RTL versions at their outputs, from a reset on
# $(call prove_equal_after_reset,TOP,RTL_FILES,CANDIDATE_TOP,CANDIDATE_FILES,WORK,CLOCK,RESET)
# The checker takes word-level cells in the golden only, so the candidate is
# synthesized and its netlist is first proven equal to its own RTL. The
# second check's verdict is left in WORK/verdict for the caller: equal,
# different, or undecided for any other ending.
define prove_equal_after_reset
	rm -rf $(5) && mkdir -p $(5)/in/golden $(5)/in/candidate $(5)/in/net
	$(GATESYN) ref --top $(1) --findings $(5)/in/golden/findings.txt -o $(5)/in/golden/golden.v $(2) > $(5)/golden_ref.log 2>&1
	$(GATESYN) ref --top $(3) --findings $(5)/in/candidate/findings.txt -o $(5)/in/candidate/candidate.v $(4) > $(5)/candidate_ref.log 2>&1
	$(GATESYN) --top $(3) $(foreach lib,$(EQCHECK_LIBERTY),--lib $(lib)) --threads $(THREADS) --same-polarity \
	    --stages $(5)/in/stages -o $(5)/in/net/net.v $(4) > $(5)/synth.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/candidate/candidate.v', 'in/candidate/candidate.v.boxes']"; \
	  echo "  - ['in/net/net.v', 'in/candidate/candidate.v.boxes']"; \
	  echo "verilog_design1_top: '$(3)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(6)']"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'synthesis.json'"; \
	  echo "log_file: 'synthesis.log'"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(5)/synthesis.yaml
	{ echo "input_paths:"; \
	  echo "  - ['in/golden/golden.v', 'in/golden/golden.v.boxes']"; \
	  echo "  - ['in/net/net.v', 'in/golden/golden.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(3)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))]"; \
	  echo "mode: reset"; \
	  echo "reset: {$(7): 1}"; \
	  echo "reset_cycles: 1"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['$(6)']"; \
	  echo "report_json: 'reset.json'"; \
	  echo "log_file: 'reset.log'"; \
	  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; } > $(5)/reset.yaml
	cd $$(realpath $(5)) && { $(EQCHECK) --config synthesis.yaml > synthesis.out 2>&1; status=$$?; grep 'Verdict' synthesis.out; exit $$status; }
	cd $$(realpath $(5)) && { $(EQCHECK) --config reset.yaml > reset.out 2>&1; status=$$?; grep 'Verdict' reset.out; \
	    case $$status in 0) echo equal ;; 1) echo different ;; *) echo undecided ;; esac > verdict; }
endef
