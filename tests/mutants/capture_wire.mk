# Top mutant on u_group1.capture_wire's reset value, run from the repository root

SBY ?= sby
VERILATOR ?= verilator
CAPTURE_WIRE_BUILD ?= build/mutants/capture_wire
CAPTURE_WIRE_DIR := tests/mutants/capture_wire
CAPTURE_WIRE_SBY := $(CAPTURE_WIRE_DIR)/capture_wire.sby
CAPTURE_WIRE_MUTANT := $(CAPTURE_WIRE_BUILD)/lane_group_mutant.sv
CAPTURE_WIRE_PROOF_FILES := $(CAPTURE_WIRE_SBY) $(CAPTURE_WIRE_DIR)/capture_wire_window.sv \
  $(CAPTURE_WIRE_DIR)/capture_wire_proof.sv

export CAPTURE_WIRE_BUILD

.PHONY: proof-capture-wire proof-capture-wire-negative proof-capture-wire-clocks capture-wire-bus

# The fault goes into a copy, whose module is renamed so that both designs fit in one model.
$(CAPTURE_WIRE_MUTANT): rtl/lane_group/lane_group.sv $(CAPTURE_WIRE_DIR)/reset_value.patch
	@rm -rf $(CAPTURE_WIRE_BUILD)/src
	@mkdir -p $(CAPTURE_WIRE_BUILD)/src/rtl/lane_group
	cp rtl/lane_group/lane_group.sv $(CAPTURE_WIRE_BUILD)/src/rtl/lane_group/
	patch -s -p1 -d $(CAPTURE_WIRE_BUILD)/src < $(CAPTURE_WIRE_DIR)/reset_value.patch
	sed 's/^module lane_group #(/module lane_group_mutant #(/' $(CAPTURE_WIRE_BUILD)/src/rtl/lane_group/lane_group.sv > $@.new
	grep -q '^module lane_group_mutant #(' $@.new
	mv $@.new $@

# Runs one task of the proof and compares its status with the expected one.
# $(call capture_wire_task,TASK,EXPECTED STATUS)
define capture_wire_task
	$(SBY) -f -d $(CAPTURE_WIRE_BUILD)/$(1) $(CAPTURE_WIRE_SBY) $(1) > $(CAPTURE_WIRE_BUILD)/$(1).log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(CAPTURE_WIRE_BUILD)/$(1)/status 2>/dev/null); \
	grep -E 'summary: +(failed assertion|reached cover)|summary: Elapsed clock' $(CAPTURE_WIRE_BUILD)/$(1).log \
	  | sed 's/^.*summary: */$(1): /'; \
	echo "$(1): $${status:-no status}, expected $(2)"; \
	test "$$status" = "$(2)" || failed=1
endef

proof-capture-wire: $(CAPTURE_WIRE_MUTANT) $(CAPTURE_WIRE_PROOF_FILES)
	@failed=0; \
	$(call capture_wire_task,proof,PASS); \
	$(call capture_wire_task,reach,PASS); \
	exit $$failed

proof-capture-wire-negative: $(CAPTURE_WIRE_MUTANT) $(CAPTURE_WIRE_PROOF_FILES)
	@failed=0; \
	$(call capture_wire_task,no_reset_minimum,FAIL); \
	$(call capture_wire_task,no_copy_rule,FAIL); \
	exit $$failed

proof-capture-wire-clocks: $(CAPTURE_WIRE_MUTANT) $(CAPTURE_WIRE_PROOF_FILES)
	@failed=0; \
	$(call capture_wire_task,timed,PASS); \
	$(call capture_wire_task,timed_reach,PASS); \
	$(call capture_wire_task,timed_slow_fabric,FAIL); \
	exit $$failed

# Bus check with the real data path: the fault must show at the ninth edge after each
# release and nowhere else, and the same bench with the designed partition twice must fail.
CAPTURE_BUS_SOURCES := $(wildcard rtl/common/*.sv) $(wildcard rtl/lane_group/*.sv) \
  sim/cells/ICGx1_ASAP7_75t_R.sv $(wildcard sim/macros/*.sv) $(CAPTURE_WIRE_DIR)/capture_bus_tb.sv
CAPTURE_BUS_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 2 \
  --x-initial unique --x-assign unique -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --top-module capture_bus_tb

$(CAPTURE_WIRE_BUILD)/bus/faulty/capture_bus_tb: $(CAPTURE_BUS_SOURCES) $(CAPTURE_WIRE_MUTANT)
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURE_BUS_FLAGS) --Mdir $(@D) -o capture_bus_tb $(CAPTURE_BUS_SOURCES) $(CAPTURE_WIRE_MUTANT) \
	  > $(CAPTURE_WIRE_BUILD)/bus/faulty.log 2>&1 || { tail -n 20 $(CAPTURE_WIRE_BUILD)/bus/faulty.log; false; }

$(CAPTURE_WIRE_BUILD)/bus/same/capture_bus_tb: $(CAPTURE_BUS_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) $(CAPTURE_BUS_FLAGS) -DSAME_DESIGN --Mdir $(@D) -o capture_bus_tb $(CAPTURE_BUS_SOURCES) \
	  > $(CAPTURE_WIRE_BUILD)/bus/same.log 2>&1 || { tail -n 20 $(CAPTURE_WIRE_BUILD)/bus/same.log; false; }

capture-wire-bus: $(CAPTURE_WIRE_BUILD)/bus/faulty/capture_bus_tb $(CAPTURE_WIRE_BUILD)/bus/same/capture_bus_tb
	@failed=0; \
	for seed in 1 2 3; do \
	  $(CAPTURE_WIRE_BUILD)/bus/faulty/capture_bus_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed \
	    > $(CAPTURE_WIRE_BUILD)/bus/faulty.$$seed.log 2>&1; \
	  verdict=$$(grep '^CAPTURE BUS' $(CAPTURE_WIRE_BUILD)/bus/faulty.$$seed.log); \
	  echo "faulty, seed $$seed: $${verdict:-no verdict}, expected PASS"; \
	  test "$$verdict" = "CAPTURE BUS PASS" || failed=1; \
	done; \
	$(CAPTURE_WIRE_BUILD)/bus/same/capture_bus_tb +seed=1 +verilator+rand+reset+2 > $(CAPTURE_WIRE_BUILD)/bus/same.1.log 2>&1; \
	verdict=$$(grep '^CAPTURE BUS' $(CAPTURE_WIRE_BUILD)/bus/same.1.log); \
	echo "designed twice: $${verdict:-no verdict}, expected FAIL"; \
	case "$$verdict" in "CAPTURE BUS FAIL"*) ;; *) failed=1 ;; esac; \
	exit $$failed
