# The first leak at setting 15 (run test=leak15)
#
# The leak comes about 262,000 cycles after a link reset, a long run, so it
# stays outside the sign-off's twelve, as the saturation run does. Each is a
# plusarg run of its bench's own executable.

LEAK15_RUN := +test=leak15 +seed=13
LEAK15_FAULT := build/mutants/leak15

.PHONY: bench-leak15 bench-leak15-fault

bench-leak15:
	$(MAKE) --no-print-directory -f tb/bench.mk bench-run BENCH_DIR=build/bench RUNS='$(LEAK15_RUN)'

# The same run on a copy of the sources with the mutant's fault in group 2
# must fail, on group 2's taps alone.
$(LEAK15_FAULT)/src/applied: tests/mutants/leak_setting15/no_leak_group2.patch designs/canceller.json \
    $(sort $(wildcard rtl/*/*.sv tb/*.sv))
	@rm -rf $(LEAK15_FAULT)/src && mkdir -p $(LEAK15_FAULT)/src
	@cp -r rtl tb $(LEAK15_FAULT)/src/
	@patch -s -p1 -d $(LEAK15_FAULT)/src < tests/mutants/leak_setting15/no_leak_group2.patch
	@python3 -c "import json, sys; d = json.load(open('designs/canceller.json')); \
	    moved = lambda path: '$(LEAK15_FAULT)/src/' + path if path.startswith(('rtl/', 'tb/')) else path; \
	    d['files'] = [moved(f) for f in d['files']]; d['bench']['files'] = [moved(f) for f in d['bench']['files']]; \
	    json.dump(d, open('$(LEAK15_FAULT)/design.json', 'w'), indent=2)"
	@touch $@

bench-leak15-fault: $(LEAK15_FAULT)/src/applied
	@if $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DESIGN=$(LEAK15_FAULT)/design.json \
	        BENCH_DIR=$(LEAK15_FAULT)/bench RUNS='$(LEAK15_RUN)'; then \
	    echo "leak15: the run passed with group 2's leak at setting 15 removed"; exit 1; \
	fi
	@log='$(LEAK15_FAULT)/bench/run.test=leak15,seed=13.log'; \
	grep -q '^BENCH FAIL' "$$log" || { echo "leak15: the faulty run ended without a verdict"; exit 1; }; \
	grep 'after the first leak' "$$log" | grep -qv 'group 2 ' && { echo "leak15: a group without the fault failed"; exit 1; }; \
	grep -q 'group 2 .*after the first leak' "$$log" || { echo "leak15: no tap of group 2 was found unleaked"; exit 1; }; \
	echo "leak15: the run fails on the fault, $$(grep -c 'group 2 .*after the first leak' "$$log") messages on group 2 alone"
