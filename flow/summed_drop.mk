# Summed static drop of partition and top

PYTHON ?= python3

# Sign-off output folders, each holding ir/
SUMMED_DROP_PARTITION_RUN ?= build/signoff/lane_group
SUMMED_DROP_TOP_RUN ?= build/signoff/canceller

SUMMED_DROP_LEF ?= build/lane_group/views/lane_group.lef
SUMMED_DROP_DEF ?= build/canceller/final/canceller.def
SUMMED_DROP_PARTITION_LIMITS ?= signoff/lane_group.limits.toml
SUMMED_DROP_TOP_LIMITS ?= signoff/canceller.limits.toml
SUMMED_DROP_INSTANCES ?= u_group0,u_group1,u_group2,u_group3
SUMMED_DROP_RAILS ?= VDD,VSS

.PHONY: summed-drop
summed-drop:
	$(PYTHON) scripts/summed_drop.py \
	    --partition-run $(SUMMED_DROP_PARTITION_RUN) --top-run $(SUMMED_DROP_TOP_RUN) \
	    --lef $(SUMMED_DROP_LEF) --def $(SUMMED_DROP_DEF) \
	    --partition-limits $(SUMMED_DROP_PARTITION_LIMITS) --top-limits $(SUMMED_DROP_TOP_LIMITS) \
	    --instances $(SUMMED_DROP_INSTANCES) --rails $(SUMMED_DROP_RAILS)
