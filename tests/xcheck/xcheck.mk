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
  repeated-words-model-negative repeated-words-previous-negative long-runs-previous-negative leak-study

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

# The rule must fail at step 6, which has the rate of the former step 4, where
# the replica hunts on repeated words
repeated-words-model-negative:
	@mkdir -p $(XCHECK_BUILD)
	@if $(PYTHON) -m model.repeated_words --jobs $(REPEATED_WORDS_JOBS) --step 6 > $(XCHECK_BUILD)/repeated_words_step6.log 2>&1; then \
	    echo "repeated words: the rule passed at step 6"; exit 1; \
	fi
	@tail -n 1 $(XCHECK_BUILD)/repeated_words_step6.log | grep 'FAIL$$' || { echo "repeated words: no verdict at step 6"; exit 1; }

# repeated_table on release 1.4's partition and model, with today's case generator
# and repeated words, at the entry of that release's step table for ref_level 4
# (step 2 at DENSE_TAPS 3, 1 at 4 and 5, 0 at 6). The case must fail there on the
# far end's words alone, with the model and the RTL in step.
XCHECK_PREVIOUS ?= 5c2702b
XCHECK_PREVIOUS_DENSE_TAPS ?= 3
XCHECK_PREVIOUS_STEP ?= 2
XCHECK_PREVIOUS_BUILD := $(XCHECK_BUILD)/previous_taps_$(XCHECK_PREVIOUS_DENSE_TAPS)_step_$(XCHECK_PREVIOUS_STEP)
XCHECK_PREVIOUS_TREE := $(XCHECK_PREVIOUS_BUILD)/tree
XCHECK_PREVIOUS_CASES := $(XCHECK_PREVIOUS_BUILD)/cases
XCHECK_PREVIOUS_PATHS := model rtl/common rtl/lane_group rtl/top/canceller_pkg.sv sim
XCHECK_PREVIOUS_VERDICT := (rx_data 0, capture_data 0, afe_tx_symbol 0, coef_value 0, codewords 0, far end [1-9][0-9]*)$$

repeated-words-previous-negative:
	rm -rf $(XCHECK_PREVIOUS_BUILD)
	mkdir -p $(XCHECK_PREVIOUS_TREE) $(XCHECK_PREVIOUS_CASES)
	git archive $(XCHECK_PREVIOUS) $(XCHECK_PREVIOUS_PATHS) | tar -x -C $(XCHECK_PREVIOUS_TREE)
	cp model/make_cases.py model/adapter_words.py model/step_table.py $(XCHECK_PREVIOUS_TREE)/model/
	cd $(XCHECK_PREVIOUS_TREE) && $(PYTHON) -m model.make_cases --only repeated_table \
	  --dense-taps $(XCHECK_PREVIOUS_DENSE_TAPS) --table-step $(XCHECK_PREVIOUS_STEP) \
	  --directory $(abspath $(XCHECK_PREVIOUS_CASES))
	printf 'repeated_table %d\n' $$(grep -vc '^//' $(XCHECK_PREVIOUS_CASES)/repeated_table.stim.hex) \
	  > $(XCHECK_PREVIOUS_CASES)/xcheck_cases.txt
	sed -i 's/^\(  parameter int DENSE_TAPS = \)3$$/\1$(XCHECK_PREVIOUS_DENSE_TAPS)/' $(XCHECK_PREVIOUS_TREE)/rtl/lane_group/lane_group.sv
	@grep -q '^  parameter int DENSE_TAPS = $(XCHECK_PREVIOUS_DENSE_TAPS)$$' $(XCHECK_PREVIOUS_TREE)/rtl/lane_group/lane_group.sv \
	  || { echo "no DENSE_TAPS default in the release's lane_group.sv"; exit 1; }
	cd $(XCHECK_PREVIOUS_TREE) && $(VERILATOR) $(XCHECK_FLAGS) -Mdir $(abspath $(XCHECK_PREVIOUS_BUILD))/obj \
	  -o lane_group_xcheck_tb rtl/common/*.sv rtl/lane_group/*.sv sim/macros/*.sv sim/cells/*.sv $(abspath $(XCHECK_TB))
	@if $(XCHECK_PREVIOUS_BUILD)/obj/lane_group_xcheck_tb +cases=$(XCHECK_PREVIOUS_CASES) +verilator+rand+reset+2 \
	    +verilator+seed+$(XCHECK_SEED) > $(XCHECK_PREVIOUS_BUILD)/run.log 2>&1; then \
	    echo "repeated words on $(XCHECK_PREVIOUS): the case passed"; exit 1; \
	fi
	@grep '^case repeated_table:' $(XCHECK_PREVIOUS_BUILD)/run.log | grep '$(XCHECK_PREVIOUS_VERDICT)' \
	  || { echo "repeated words on $(XCHECK_PREVIOUS): no failure on the far end's words alone"; \
	       tail -n 12 $(XCHECK_PREVIOUS_BUILD)/run.log; exit 1; }

# long_runs on release 1.5's partition and model, with today's case generator, at
# that release's reset configuration (binary error sign, leak every 2^13 cycles).
# The case must fail there on the far end's words alone, with the model and the
# RTL in step.
LONG_RUNS_PREVIOUS ?= 8e892fb
LONG_RUNS_PREVIOUS_DENSE_TAPS ?= 3
LONG_RUNS_PREVIOUS_BUILD := $(XCHECK_BUILD)/long_runs_previous_taps_$(LONG_RUNS_PREVIOUS_DENSE_TAPS)
LONG_RUNS_PREVIOUS_TREE := $(LONG_RUNS_PREVIOUS_BUILD)/tree
LONG_RUNS_PREVIOUS_CASES := $(LONG_RUNS_PREVIOUS_BUILD)/cases
LONG_RUNS_PREVIOUS_LANE_GROUP := $(LONG_RUNS_PREVIOUS_TREE)/rtl/lane_group/lane_group.sv

long-runs-previous-negative:
	rm -rf $(LONG_RUNS_PREVIOUS_BUILD)
	mkdir -p $(LONG_RUNS_PREVIOUS_TREE) $(LONG_RUNS_PREVIOUS_CASES)
	git archive $(LONG_RUNS_PREVIOUS) $(XCHECK_PREVIOUS_PATHS) | tar -x -C $(LONG_RUNS_PREVIOUS_TREE)
	cp model/make_cases.py model/adapter_words.py model/step_table.py $(LONG_RUNS_PREVIOUS_TREE)/model/
	cd $(LONG_RUNS_PREVIOUS_TREE) && $(PYTHON) -m model.make_cases --only long_runs \
	  --dense-taps $(LONG_RUNS_PREVIOUS_DENSE_TAPS) --directory $(abspath $(LONG_RUNS_PREVIOUS_CASES))
	printf 'long_runs %d\n' $$(grep -vc '^//' $(LONG_RUNS_PREVIOUS_CASES)/long_runs.stim.hex) \
	  > $(LONG_RUNS_PREVIOUS_CASES)/xcheck_cases.txt
	sed -i 's/^\(  parameter int DENSE_TAPS = \)3$$/\1$(LONG_RUNS_PREVIOUS_DENSE_TAPS)/' $(LONG_RUNS_PREVIOUS_LANE_GROUP)
	@grep -q '^  parameter int DENSE_TAPS = $(LONG_RUNS_PREVIOUS_DENSE_TAPS)$$' $(LONG_RUNS_PREVIOUS_LANE_GROUP) \
	  || { echo "no DENSE_TAPS default in the release's lane_group.sv"; exit 1; }
	cd $(LONG_RUNS_PREVIOUS_TREE) && $(VERILATOR) $(XCHECK_FLAGS) -Mdir $(abspath $(LONG_RUNS_PREVIOUS_BUILD))/obj \
	  -o lane_group_xcheck_tb rtl/common/*.sv rtl/lane_group/*.sv sim/macros/*.sv sim/cells/*.sv $(abspath $(XCHECK_TB))
	@if $(LONG_RUNS_PREVIOUS_BUILD)/obj/lane_group_xcheck_tb +cases=$(LONG_RUNS_PREVIOUS_CASES) +verilator+rand+reset+2 \
	    +verilator+seed+$(XCHECK_SEED) > $(LONG_RUNS_PREVIOUS_BUILD)/run.log 2>&1; then \
	    echo "long runs on $(LONG_RUNS_PREVIOUS): the case passed"; exit 1; \
	fi
	@grep '^case long_runs:' $(LONG_RUNS_PREVIOUS_BUILD)/run.log | grep '$(XCHECK_PREVIOUS_VERDICT)' \
	  || { echo "long runs on $(LONG_RUNS_PREVIOUS): no failure on the far end's words alone"; \
	       tail -n 12 $(LONG_RUNS_PREVIOUS_BUILD)/run.log; exit 1; }

leak-study:
	$(PYTHON) -m model.leak_study
