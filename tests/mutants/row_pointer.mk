# Cross-check case against the write pointer's reset-value mutant, run from the repository root

PYTHON ?= python3
ROW_POINTER_BUILD ?= build/mutants/row_pointer
ROW_POINTER_SEED ?= 1
ROW_POINTER_PATCH := tests/mutants/row_pointer/reset_value.patch
ROW_POINTER_CASES := $(ROW_POINTER_BUILD)/cases
ROW_POINTER_MANIFEST := $(ROW_POINTER_CASES)/xcheck_cases.txt
ROW_POINTER_COPY := $(abspath $(ROW_POINTER_BUILD))/mutant
ROW_POINTER_RUN := +cases=$(ROW_POINTER_CASES) +verilator+rand+reset+2 +verilator+seed+$(ROW_POINTER_SEED)

# What the bench build reads, copied for the mutant
ROW_POINTER_SOURCES := $(wildcard rtl/common/*.sv rtl/lane_group/*.sv sim/macros/*.sv sim/cells/*.sv)
ROW_POINTER_SOURCES += tests/xcheck/lane_group_xcheck_tb.sv

.PHONY: mutant-row-pointer

$(ROW_POINTER_MANIFEST): $(wildcard model/*.py)
	@mkdir -p $(ROW_POINTER_BUILD)
	@$(PYTHON) -m model.make_cases --window-reset --directory $(ROW_POINTER_CASES) \
	    > $(ROW_POINTER_BUILD)/cases.log 2>&1 || { cat $(ROW_POINTER_BUILD)/cases.log; exit 1; }

$(ROW_POINTER_COPY)/src/applied: $(ROW_POINTER_PATCH) $(ROW_POINTER_SOURCES)
	@rm -rf $(ROW_POINTER_COPY)/src
	@mkdir -p $(ROW_POINTER_COPY)/src/rtl $(ROW_POINTER_COPY)/src/sim $(ROW_POINTER_COPY)/src/tests/xcheck
	@cp -r rtl/common rtl/lane_group $(ROW_POINTER_COPY)/src/rtl/
	@cp -r sim/macros sim/cells $(ROW_POINTER_COPY)/src/sim/
	@cp tests/xcheck/lane_group_xcheck_tb.sv $(ROW_POINTER_COPY)/src/tests/xcheck/
	@patch -s -p1 --fuzz=0 -d $(ROW_POINTER_COPY)/src < $(ROW_POINTER_PATCH)
	@! cmp -s rtl/lane_group/row_pointer.sv $(ROW_POINTER_COPY)/src/rtl/lane_group/row_pointer.sv \
	    || { echo "mutant-row-pointer: the patch changed nothing"; exit 1; }
	@touch $@

# Both benches are built by the cross-check's own rule, the mutant's inside its copy.
# A failed build stops the target before the runs, so the mutant's failure below is a
# failed comparison.
mutant-row-pointer: $(ROW_POINTER_MANIFEST) $(ROW_POINTER_COPY)/src/applied
	@$(MAKE) --no-print-directory -f tests/xcheck/xcheck.mk XCHECK_BUILD=$(ROW_POINTER_BUILD)/design \
	    $(ROW_POINTER_BUILD)/design/lane_group_xcheck_tb > $(ROW_POINTER_BUILD)/design_build.log 2>&1 \
	    || { tail -n 20 $(ROW_POINTER_BUILD)/design_build.log; echo "mutant-row-pointer: the design's bench did not build"; exit 1; }
	@$(MAKE) --no-print-directory -C $(ROW_POINTER_COPY)/src -f $(CURDIR)/tests/xcheck/xcheck.mk \
	    XCHECK_BUILD=$(ROW_POINTER_COPY)/build $(ROW_POINTER_COPY)/build/lane_group_xcheck_tb \
	    > $(ROW_POINTER_BUILD)/mutant_build.log 2>&1 \
	    || { tail -n 20 $(ROW_POINTER_BUILD)/mutant_build.log; echo "mutant-row-pointer: the mutant's bench did not build"; exit 1; }
	@$(ROW_POINTER_BUILD)/design/lane_group_xcheck_tb $(ROW_POINTER_RUN) > $(ROW_POINTER_BUILD)/design.log 2>&1; \
	design_status=$$?; \
	$(ROW_POINTER_COPY)/build/lane_group_xcheck_tb $(ROW_POINTER_RUN) > $(ROW_POINTER_BUILD)/mutant.log 2>&1; \
	mutant_status=$$?; \
	design_case=$$(grep '^case window_reset:' $(ROW_POINTER_BUILD)/design.log); \
	mutant_case=$$(grep '^case window_reset:' $(ROW_POINTER_BUILD)/mutant.log); \
	first=$$(grep -m 1 '^  window_reset cycle' $(ROW_POINTER_BUILD)/mutant.log | sed 's/^  window_reset //; s/:.*//'); \
	if [ $$design_status -ne 0 ] || ! grep -q '^BENCH PASS' $(ROW_POINTER_BUILD)/design.log \
	    || ! echo "$$design_case" | grep -q ', passed$$'; then \
	  echo "mutant-row-pointer: FAIL, the design fails the case ($${design_case:-no verdict}, exit $$design_status)"; \
	  exit 1; \
	fi; \
	if [ $$mutant_status -eq 0 ] || ! grep -q '^BENCH FAIL' $(ROW_POINTER_BUILD)/mutant.log \
	    || ! echo "$$mutant_case" | grep -q ' [1-9][0-9]* mismatches ('; then \
	  echo "mutant-row-pointer: FAIL, the mutant did not fail on mismatches ($${mutant_case:-no verdict}, exit $$mutant_status)"; \
	  exit 1; \
	fi; \
	echo "mutant-row-pointer: PASS, window_reset passes on the design and fails on the mutant with" \
	  "$$(echo "$$mutant_case" | sed 's/^.* judged, //'), the first at $$first"

# The 4.5 GBd top's survivor 8, the pointer's reset held off, against the same case
.PHONY: mutant-row-pointer-no-reset
mutant-row-pointer-no-reset:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-row-pointer \
	    ROW_POINTER_PATCH=tests/mutants/row_pointer/no_reset.patch ROW_POINTER_BUILD=build/mutants/row_pointer_no_reset
