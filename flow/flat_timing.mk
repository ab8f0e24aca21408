# Flat timing of the canceller with its four partitions, from the sign-off outputs
#
# Each level comes from its own sign-off run (layout/final.v and
# parasitics/CORNER.spef under it). Point FLAT_TOP_RUN and FLAT_PARTITION_RUN
# at other runs, or the four file variables below at single files.

FLAT ?= build/flat_timing
FLAT_TOP_RUN ?= build/signoff/canceller
FLAT_PARTITION_RUN ?= build/signoff/lane_group
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RUN)/layout/final.v
FLAT_PARTITION_PARASITICS ?= $(FLAT_PARTITION_RUN)/parasitics
FLAT_INSTANCES ?= u_group0 u_group1 u_group2 u_group3
# The partition's sign-off configuration, whose port budgets the copies are
# held to
FLAT_BUDGETS ?= signoff/lane_group.toml

# MODE is replaced by func or shift
FLAT_TOP_SDC ?= constraints/canceller_MODE.sdc
FLAT_PARTITION_SDC ?= constraints/lane_group_MODE.sdc

# Sessions run side by side, one thread each
FLAT_JOBS ?= 3
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_RESULTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).timing $(FLAT)/alone_$(session).timing)

.PHONY: flat-timing flat-sessions flat-timing-negative

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Both levels, each partition instance with its own copy of the partition's parasitics
$(FLAT)/%.timing: THREADS = 1
$(FLAT)/%.timing: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@echo "flat timing: $*"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_TOP=canceller \
	    FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST) $(FLAT_TOP_NETLIST)" \
	    FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(call flat_corner,$*).spef \
	    FLAT_PARTITION_SPEF=$(FLAT_PARTITION_PARASITICS)/$(call flat_corner,$*).spef \
	    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_SDC=$(subst MODE,$(call flat_mode,$*),$(FLAT_TOP_SDC)) \
	    FLAT_OUT=$@ FLAT_PATHS=$(FLAT)/$*.paths.rpt \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1 \
	    || { grep -iE 'error' $(FLAT)/$*.log | tail -n 5; echo "flat timing: $* failed, see $(FLAT)/$*.log"; exit 1; }

# The partition alone, for the paths inside it
$(FLAT)/alone_%.timing: THREADS = 1
$(FLAT)/alone_%.timing: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $@.part
	@echo "flat timing: lane_group alone, $*"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_TOP=lane_group \
	    FLAT_NETLISTS="$(FLAT_PARTITION_NETLIST)" \
	    FLAT_TOP_SPEF=$(FLAT_PARTITION_PARASITICS)/$(call flat_corner,$*).spef FLAT_PARTITION_SPEF= \
	    FLAT_INSTANCES= FLAT_SDC=$(subst MODE,$(call flat_mode,$*),$(FLAT_PARTITION_SDC)) \
	    FLAT_OUT=$@ FLAT_PATHS=$(FLAT)/alone_$*.paths.rpt \
	    $(LAYOUT) scripts/flat_timing.tcl > $(FLAT)/alone_$*.log 2>&1 \
	    || { grep -iE 'error' $(FLAT)/alone_$*.log | tail -n 5; echo "flat timing: alone $* failed, see $(FLAT)/alone_$*.log"; exit 1; }

flat-sessions: $(FLAT_RESULTS)

# Every session runs even when one fails, so that the report names each
# missing one. The report itself passes with negative slack, so the verdict
# line decides the target.
flat-timing:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(FLAT_JOBS) flat-sessions; sessions=$$?; \
	python3 scripts/flat_report.py --dir $(FLAT) --sessions $(FLAT_SESSIONS) --instances $(FLAT_INSTANCES) \
	    --budgets $(FLAT_BUDGETS) --summary $(FLAT)/flat_timing.txt || exit 1; \
	echo "flat timing took $$(( $$(date +%s) - start )) s"; \
	[ $$sessions -eq 0 ] || { echo "flat timing: a session failed"; exit 1; }; \
	grep -q '^result: met' $(FLAT)/flat_timing.txt || \
	    { echo "flat timing: negative slack, see $(FLAT)/flat_timing.txt"; grep '^result' $(FLAT)/flat_timing.txt; exit 1; }

# The budget comparison must fail on a bad input: the same sessions against a
# copy of the partition's budgets with the AFE input budget cut to 200 ps,
# below every measured arrival, must report a miss at every copy.
FLAT_NEGATIVE := $(FLAT)/negative
# the AFE input budget of the set, in ns as the configuration writes it
FLAT_AFE_INPUT ?= 0.370
flat-timing-negative:
	@mkdir -p $(FLAT_NEGATIVE)
	@grep -q 'input_ns = \[0.0, $(FLAT_AFE_INPUT)\]' $(FLAT_BUDGETS) || { echo "flat negative: no AFE input budget of $(FLAT_AFE_INPUT) ns to cut"; exit 1; }
	@sed 's/input_ns = \[0.0, $(FLAT_AFE_INPUT)\]/input_ns = [0.0, 0.200]/' $(FLAT_BUDGETS) > $(FLAT_NEGATIVE)/lane_group.toml
	@python3 scripts/flat_report.py --dir $(FLAT) --sessions $(FLAT_SESSIONS) --instances $(FLAT_INSTANCES) \
	    --budgets $(FLAT_NEGATIVE)/lane_group.toml --summary $(FLAT_NEGATIVE)/flat_timing.txt > $(FLAT_NEGATIVE)/report.log 2>&1 \
	    || { echo "flat negative: the report did not run"; tail -n 5 $(FLAT_NEGATIVE)/report.log; exit 1; }
	@grep -q '^result: VIOLATED' $(FLAT_NEGATIVE)/flat_timing.txt || { echo "flat negative: cut budget not reported"; exit 1; }
	@for instance in $(FLAT_INSTANCES); do \
	    grep -q "^  func_SS $$instance afe_in arrival" $(FLAT_NEGATIVE)/flat_timing.txt \
	        || { echo "flat negative: no AFE miss at $$instance"; exit 1; }; \
	done
	@echo "flat negative: the cut AFE budget is reported at every copy"
