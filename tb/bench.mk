# Top-level testbench: build with Verilator and run every run of designs/canceller.json
#
#   make -f tb/bench.mk bench          build and run all runs
#   make -f tb/bench.mk bench-build    build only
#   make -f tb/bench.mk bench-run RUNS='+test=ahb +seed=9'

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 3
BENCH_DESIGN ?= designs/canceller.json
LINK_PERIOD_NS ?= 0.941

# file lists and runs come from the design description, so there is one list to keep
design_list = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); print(' '.join($(1)))")

BENCH_RTL := $(call design_list,d['files'])
BENCH_MODELS := sim/cells/ICGx1_ASAP7_75t_R.sv $(call design_list,[m['model'] for m in d['macros'] if 'model' in m])
BENCH_FILES := $(call design_list,d['bench']['files'])
BENCH_TOP := $(call design_list,[d['bench']['top']])

# The ECO bench's main process compiles to one function of over a million
# lines. At the default -Os the compiler spent 70 minutes on its file in run
# 123. As in the sign-off's own build, a generated file of over 8 MB is
# compiled without optimisation, and the rest at -O1.
BENCH_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -O2 --threads 1 --output-groups 4 --output-split-cfuncs 1000

.PHONY: bench bench-build bench-run

bench: bench-build bench-run

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj --top-module $(BENCH_TOP) -o bench \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1)
	python3 tb/long_classes.py $(BENCH_DIR)/obj/V$(BENCH_TOP)_classes.mk
	$(MAKE) -s -C $(BENCH_DIR)/obj -f V$(BENCH_TOP).mk -j $(BENCH_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 bench \
	  >> $(BENCH_DIR)/build.log 2>&1 || (grep -m 20 'error' $(BENCH_DIR)/build.log; exit 1)

# Each run writes build/bench/run.NAME.log and passes when its verdict line is BENCH PASS.
bench-run: $(BENCH_DIR)/obj/bench
	@python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@if [ -n "$(RUNS)" ]; then echo "$(RUNS)" > $(BENCH_DIR)/runs.txt; fi
	@rm -f $(BENCH_DIR)/verdicts.txt
	@tr '\n' '\0' < $(BENCH_DIR)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I{} sh -c '\
	  name=$$(echo "{}" | sed "s/+//g; s/ /,/g"); \
	  log=$(BENCH_DIR)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench {} +period_ns=$(LINK_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    verdict=passed; else verdict=failed; fi; \
	  printf "%-8s %6.1f s  %s\n" $$verdict $$seconds "{}" | tee -a $(BENCH_DIR)/verdicts.txt; \
	  grep "^FIGURE" $$log | sed "s/^/         /"'
	@echo "$$(grep -c '^passed' $(BENCH_DIR)/verdicts.txt) passed, $$(grep -c '^failed' $(BENCH_DIR)/verdicts.txt) failed"
	@! grep -q '^failed' $(BENCH_DIR)/verdicts.txt
