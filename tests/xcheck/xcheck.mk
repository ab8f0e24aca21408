# Cross-check of lane_group against the reference model, run from the repository root

PYTHON ?= python3
VERILATOR ?= verilator
XCHECK_BUILD ?= build/xcheck
XCHECK_JOBS ?= 3
XCHECK_SEED ?= 1
XCHECK_DENSE_TAPS ?= 6
CLEAN_CHANNEL_JOBS ?= 4
REPEATED_WORDS_JOBS ?= 4

XCHECK_CASES := tests/cases
XCHECK_MANIFEST := $(XCHECK_CASES)/xcheck_cases.txt
XCHECK_MODEL := $(wildcard model/*.py)
XCHECK_TB := tests/xcheck/lane_group_xcheck_tb.sv
XCHECK_BINARY := $(XCHECK_BUILD)/lane_group_xcheck_tb

# The same cases at another DENSE_TAPS, written by the model into the build folder
XCHECK_TAPS_BUILD := $(XCHECK_BUILD)/dense_taps_$(XCHECK_DENSE_TAPS)
XCHECK_TAPS_CASES := $(XCHECK_TAPS_BUILD)/cases
XCHECK_TAPS_MANIFEST := $(XCHECK_TAPS_CASES)/xcheck_cases.txt
XCHECK_TAPS_BINARY := $(XCHECK_TAPS_BUILD)/lane_group_xcheck_tb

# Missing files are named here on purpose, so that the build fails on them
XCHECK_SOURCES := $(wildcard rtl/common/*.sv) rtl/lane_group/lane_group.sv
XCHECK_SOURCES += $(filter-out rtl/lane_group/lane_group.sv,$(wildcard rtl/lane_group/*.sv))
XCHECK_SOURCES += sim/macros/fakeregfile_128x64.sv sim/cells/ICGx1_ASAP7_75t_R.sv
XCHECK_SOURCES += $(filter-out sim/macros/fakeregfile_128x64.sv,$(wildcard sim/macros/*.sv))

.PHONY: xcheck xcheck-cases xcheck-dense-taps model-selftest clean-channel-model repeated-words-model \
  repeated-words-model-negative leak-study

model-selftest:
	$(PYTHON) -m model.selftest

$(XCHECK_MANIFEST): $(XCHECK_MODEL)
	$(PYTHON) -m model.make_cases

xcheck-cases: $(XCHECK_MANIFEST)

# The C++ is built without optimization: the runs are short and -Os takes twice as long to build
XCHECK_FLAGS := --binary --timing --assert -j $(XCHECK_JOBS) --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -Wno-TIMESCALEMOD --top-module lane_group_xcheck_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(XCHECK_BINARY): $(XCHECK_TB) $(XCHECK_SOURCES)
	$(VERILATOR) $(XCHECK_FLAGS) -Mdir $(XCHECK_BUILD) -o lane_group_xcheck_tb $(XCHECK_SOURCES) $(XCHECK_TB)

# Registers and memories start from random values, so reset must clear them
xcheck: model-selftest $(XCHECK_MANIFEST) $(XCHECK_BINARY)
	$(XCHECK_BINARY) +cases=$(XCHECK_CASES) +verilator+rand+reset+2 +verilator+seed+$(XCHECK_SEED)

$(XCHECK_TAPS_MANIFEST): $(XCHECK_MODEL)
	$(PYTHON) -m model.make_cases --dense-taps $(XCHECK_DENSE_TAPS) --directory $(XCHECK_TAPS_CASES)

# The bench sets no parameter of the partition, as the sign-off's benches may
# not, so the partition is compiled from a copy with another default
XCHECK_TAPS_SOURCES := $(patsubst rtl/lane_group/lane_group.sv,$(XCHECK_TAPS_BUILD)/lane_group.sv,$(XCHECK_SOURCES))
$(XCHECK_TAPS_BUILD)/lane_group.sv: rtl/lane_group/lane_group.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int DENSE_TAPS = \)3$$/\1$(XCHECK_DENSE_TAPS)/' $< > $@
	@grep -q '^  parameter int DENSE_TAPS = $(XCHECK_DENSE_TAPS)$$' $@ || { echo "no DENSE_TAPS default in $<"; exit 1; }

$(XCHECK_TAPS_BINARY): $(XCHECK_TB) $(XCHECK_TAPS_SOURCES)
	$(VERILATOR) $(XCHECK_FLAGS) -Mdir $(XCHECK_TAPS_BUILD) \
	  -o lane_group_xcheck_tb $(XCHECK_TAPS_SOURCES) $(XCHECK_TB)

xcheck-dense-taps: model-selftest $(XCHECK_TAPS_MANIFEST) $(XCHECK_TAPS_BINARY)
	$(XCHECK_TAPS_BINARY) +cases=$(XCHECK_TAPS_CASES) +verilator+rand+reset+2 +verilator+seed+$(XCHECK_SEED)

clean-channel-model:
	$(PYTHON) -m model.clean_channel --jobs $(CLEAN_CHANNEL_JOBS)

repeated-words-model:
	$(PYTHON) -m model.repeated_words --jobs $(REPEATED_WORDS_JOBS)

# The rule must fail at step 4, where the replica hunts on repeated words
repeated-words-model-negative:
	@mkdir -p $(XCHECK_BUILD)
	@if $(PYTHON) -m model.repeated_words --jobs $(REPEATED_WORDS_JOBS) --step 4 > $(XCHECK_BUILD)/repeated_words_step4.log 2>&1; then \
	    echo "repeated words: the rule passed at step 4"; exit 1; \
	fi
	@tail -n 1 $(XCHECK_BUILD)/repeated_words_step4.log | grep 'FAIL$$' || { echo "repeated words: no verdict at step 4"; exit 1; }

leak-study:
	$(PYTHON) -m model.leak_study
