# Top floorplan and scan check on a placed or routed top DEF

CANCELLER ?= build/canceller
LANE_GROUP_LEF ?= build/lane_group/views/lane_group.lef
TOP_FLOORPLAN_DEF ?= $(CANCELLER)/5_detail_place.def
TOP_CHECK ?= $(CANCELLER)/check_top
TOP_CHECK_FAULTS := keepout partitions pins_adapter scan_chains
CHECK_TOP_FLOORPLAN = python3 scripts/check_top_floorplan.py --partition-lef $(LANE_GROUP_LEF)

.PHONY: check-top-floorplan check-top-floorplan-negative

# The DEF is not a prerequisite, so that a check never starts a layout run.
# A missing DEF fails the check.
check-top-floorplan:
	@mkdir -p $(TOP_CHECK)
	@$(CHECK_TOP_FLOORPLAN) $(TOP_FLOORPLAN_DEF) > $(TOP_CHECK)/check.log 2>&1; \
	    status=$$?; cat $(TOP_CHECK)/check.log; exit $$status

# The check must fail on a copy with a cell in the keep-out, a mirrored
# partition, a broken top chain and an adapter pin on the west edge, with
# exactly those lines, and on a DEF cut short
check-top-floorplan-negative:
	@mkdir -p $(TOP_CHECK)/negative
	@python3 tests/cases/top_floorplan_faults.py $(TOP_FLOORPLAN_DEF) $(TOP_CHECK)/negative/faulty.def \
	    $(TOP_CHECK)/negative/truncated.def > $(TOP_CHECK)/negative/inject.log 2>&1 \
	    || { cat $(TOP_CHECK)/negative/inject.log; exit 1; }
	@$(CHECK_TOP_FLOORPLAN) $(TOP_CHECK)/negative/faulty.def > $(TOP_CHECK)/negative/check.log 2>&1; \
	    status=$$?; if [ $$status -ne 1 ]; then \
	        tail -n 20 $(TOP_CHECK)/negative/check.log; echo "faulty design: exit $$status, not 1"; exit 1; \
	    fi
	@grep -E '^FAIL' $(TOP_CHECK)/negative/check.log
	@caught=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(TOP_CHECK)/negative/check.log | sort | tr '\n' ' '); \
	    expected=$$(printf '%s\n' $(TOP_CHECK_FAULTS) | sort | tr '\n' ' '); \
	    if [ "$$caught" != "$$expected" ]; then echo "failed lines: $$caught, expected: $$expected"; exit 1; fi
	@$(CHECK_TOP_FLOORPLAN) $(TOP_CHECK)/negative/truncated.def > $(TOP_CHECK)/negative/truncated.log 2>&1; \
	    status=$$?; if [ $$status -ne 2 ] || ! grep -q '^FAIL input:' $(TOP_CHECK)/negative/truncated.log; then \
	        cat $(TOP_CHECK)/negative/truncated.log; echo "truncated DEF: exit $$status, not 2"; exit 1; \
	    fi
	@grep '^FAIL input:' $(TOP_CHECK)/negative/truncated.log
	@echo "top floorplan check caught every injected fault"
