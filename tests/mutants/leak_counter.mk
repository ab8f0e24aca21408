# Proof that the leak counter's bit 17 mutant leaves the leak flag unchanged, run from the repository root

SBY ?= sby

# The job file names these folders by relative path, so they are not settable
LEAK_COUNTER_TESTS := tests/mutants/leak_counter
LEAK_COUNTER_BUILD := build/mutants/leak_counter
LEAK_COUNTER_JOB := $(LEAK_COUNTER_TESTS)/leak_counter.sby
LEAK_COUNTER_INPUTS := rtl/lane_group/leak_timer.sv $(LEAK_COUNTER_TESTS)/leak_counter_miter.sv $(LEAK_COUNTER_JOB)

.PHONY: proof-leak-counter proof-leak-counter-negative

# Mutant copies, patched from the committed RTL. The module is renamed so that
# both copies elaborate side by side.
$(LEAK_COUNTER_BUILD)/src/leak_timer_%.sv: rtl/lane_group/leak_timer.sv $(LEAK_COUNTER_TESTS)/%.patch
	@mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- -o $$(realpath $(@D))/$(@F).patched $< $(LEAK_COUNTER_TESTS)/$*.patch
	sed 's/^module leak_timer (/module leak_timer_mutant (/' $@.patched > $@.renamed
	@! cmp -s $< $@.patched || { echo "FAIL $*: the patch changed nothing"; exit 1; }
	@grep -q '^module leak_timer_mutant (' $@.renamed || { echo "FAIL $*: module not renamed"; exit 1; }
	@rm $@.patched && mv $@.renamed $@

# $(call leak_counter_run,TASK,RESULT,EXIT)
# Passes only when the job's status file names the expected result and sby
# exits with the matching code (0 for PASS, 2 for FAIL).
define leak_counter_run
	@mkdir -p $(LEAK_COUNTER_BUILD)
	@start=$$(date +%s); \
	$(SBY) -f -d $(LEAK_COUNTER_BUILD)/$(1) $(LEAK_COUNTER_JOB) $(1) > $(LEAK_COUNTER_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	result=$$(cut -d' ' -f1 $(LEAK_COUNTER_BUILD)/$(1)/status 2>/dev/null); \
	grep -E 'returned|failed assertion|successful proof' $(LEAK_COUNTER_BUILD)/$(1).log | sed 's|^.*summary: *|$(1): |'; \
	echo "$(1): $${result:-no result} (sby exit $$status) in $$(( $$(date +%s) - start )) s"; \
	test "$$result" = $(2) -a $$status -eq $(3) || { echo "FAIL $(1): expected $(2)"; tail -n 5 $(LEAK_COUNTER_BUILD)/$(1).log; exit 1; }
endef

proof-leak-counter: $(LEAK_COUNTER_BUILD)/src/leak_timer_counter_bit17.sv $(LEAK_COUNTER_INPUTS)
	$(call leak_counter_run,counter_bit17,PASS,0)

# Bit 0 inverted makes the counter step by two, so the leak flag at setting 1
# comes 8 cycles early. The proof must fail on it, and a plain run without the
# lemmas must show the leak outputs themselves differing.
proof-leak-counter-negative: $(LEAK_COUNTER_BUILD)/src/leak_timer_counter_bit0.sv $(LEAK_COUNTER_INPUTS)
	$(call leak_counter_run,counter_bit0,FAIL,2)
	$(call leak_counter_run,counter_bit0_output,FAIL,2)
	@grep -q 'failed assertion leak_counter_miter.leak_equal ' $(LEAK_COUNTER_BUILD)/counter_bit0_output.log \
	    || { echo "FAIL counter_bit0_output: the counterexample is not on leak_equal"; exit 1; }
	@echo "leak counter proof failed on the bit 0 mutant, as it must"

.PHONY: equivalence-leak-counter equivalence-leak-counter-negative

# The same claim as the proof, on the equivalence checker: after a reset, the
# bit 17 mutant's leak output equals the RTL's, and the bit 0 mutant's does not
equivalence-leak-counter: $(LEAK_COUNTER_BUILD)/src/leak_timer_counter_bit17.sv
	$(call prove_equal_after_reset,leak_timer,rtl/lane_group/leak_timer.sv,leak_timer_mutant,$<,$(LEAK_COUNTER_BUILD)/equivalence_bit17,clk,reset)
	@test "$$(cat $(LEAK_COUNTER_BUILD)/equivalence_bit17/verdict)" = equal || { echo "FAIL bit 17 mutant not proven equal"; exit 1; }

equivalence-leak-counter-negative: $(LEAK_COUNTER_BUILD)/src/leak_timer_counter_bit0.sv
	$(call prove_equal_after_reset,leak_timer,rtl/lane_group/leak_timer.sv,leak_timer_mutant,$<,$(LEAK_COUNTER_BUILD)/equivalence_bit0,clk,reset)
	@test "$$(cat $(LEAK_COUNTER_BUILD)/equivalence_bit0/verdict)" = different || { echo "FAIL bit 0 mutant not found different"; exit 1; }
	@echo "equivalence check found the bit 0 mutant different, as it must"
