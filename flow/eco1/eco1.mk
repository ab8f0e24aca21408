# Release 1.1: the error-count ECO on the released top
#
# The released RTL, bench and layout scripts stay as they are. The patches in
# eco/eco1 are applied to a copy of the sources, the copy is synthesized with
# the released settings, and the cones that changed are patched into the
# released top's routed database. The partitions are not touched.

ECO1 := build/canceller_eco1
ECO1_SRC := $(ECO1)/src
ECO1_THREADS ?= 8
ECO1_START ?= $(CANCELLER)/8_fill.odb
ECO1_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/canceller.json'))['bench']['files']))")
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(CANCELLER_SOURCES))

.PHONY: eco1-sources eco1-synth eco1-patch eco1-route eco1-final eco1

# Patched copy of the sources
$(eval $(call stamp_rule,$(ECO1)/src.inputs,eco/eco1/rtl.patch eco/eco1/bench.patch $(sort $(wildcard rtl/*/*.sv)) \
    $(ECO1_BENCH_FILES) designs/canceller.json))
$(ECO1)/src/applied: $(ECO1)/src.inputs
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < eco/eco1/rtl.patch
	@patch -s -p1 -d $(ECO1_SRC) < eco/eco1/bench.patch
	@find $(ECO1_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco1: a patch left rejects"; exit 1; } || true
	@echo "eco1: patched sources in $(ECO1_SRC)"
	@touch $@
$(ECO1_RTL): $(ECO1)/src/applied ;

# Synthesis of the patched RTL, with the released settings and views
$(eval $(call stamp_rule,$(ECO1)/synth.inputs,tools/synth.tcl $(ECO1)/src/applied $(CANCELLER_SDC) $(LANE_GROUP_LIB)))
$(ECO1)/synth/canceller.v: $(ECO1)/synth.inputs
	@mkdir -p $(ECO1)/logs $(@D)
	@printf '%s\n' $(ECO1_RTL) > $(ECO1)/synth/files.txt
	@echo "eco1: synthesis"
	@if ! $(SYNTHESIZE) top=canceller out=$(ECO1)/synth files=$(ECO1)/synth/files.txt \
	        sdc=$(CANCELLER_SDC) threads=$(ECO1_THREADS) blocks=$(LANE_GROUP_LIB) blackbox=lane_group \
	        > $(ECO1)/logs/synth.log 2>&1; then \
	    tail -n 40 $(ECO1)/logs/synth.log; rm -f $@; exit 1; \
	fi

# Logic patch: the changed cones of the new netlist against the released one
ECO1_LIBERTY = $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib))
ECO1_MACRO_LEFS = $(LANE_GROUP_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
$(eval $(call stamp_rule,$(ECO1)/patch.inputs,scripts/eco/cone_patch.py scripts/eco/netlist.py $(CANCELLER)/synth/canceller.v \
    $(ECO1)/synth/canceller.v $(LANE_GROUP_LEF)))
$(ECO1)/patch.tcl: $(ECO1)/patch.inputs
	@mkdir -p $(ECO1)/reports
	python3 scripts/eco/cone_patch.py --before $(CANCELLER)/synth/canceller.v --after $(ECO1)/synth/canceller.v \
	    --liberty $(ECO1_LIBERTY) --lef $(ECO1_MACRO_LEFS) --out $@ --report $(ECO1)/reports/patch.txt

# The ECO on the routed top, through detailed routing
ECO1_ENV = $(CANCELLER_ENV) THREADS=$(ECO1_THREADS) ECO_BUILD=$(ECO1) ECO_START=$(ECO1_START) ECO_PATCH=$(ECO1)/patch.tcl
$(eval $(call stamp_rule,$(ECO1)/eco.inputs,flow/eco1/eco.tcl flow/eco1/eco_procs.tcl flow/eco1/eco_place.tcl \
    flow/eco1/eco_clock_scan.tcl flow/common/libraries.tcl flow/common/reports.tcl tools/layout/top_repair.tcl \
    $(ECO1)/patch.tcl $(ECO1_START) $(CANCELLER_SDC) $(LANE_GROUP_TREE_LIB) $(LANE_GROUP_FAST_LIB)))
$(ECO1)/2_eco_route.odb: $(ECO1)/eco.inputs
	@mkdir -p $(ECO1)/logs
	@echo "eco1: patch, place and route"
	@start=$$(date +%s); \
	if ! $(ECO1_ENV) $(LAYOUT) flow/eco1/eco.tcl > $(ECO1)/logs/eco.log 2>&1; then \
	    tail -n 40 $(ECO1)/logs/eco.log; rm -f $@; exit 1; \
	fi; \
	echo "eco1: patch, place and route took $$(( $$(date +%s) - start )) s"; \
	cat $(ECO1)/reports/eco_summary.rpt

# Fill, final DEF and netlist, GDS
$(eval $(call stamp_rule,$(ECO1)/final.inputs,flow/eco1/final.tcl $(ECO1)/2_eco_route.odb))
$(ECO1)/final/canceller.def: $(ECO1)/final.inputs
	@mkdir -p $(ECO1)/final
	@if ! $(ECO1_ENV) $(LAYOUT) flow/eco1/final.tcl > $(ECO1)/logs/final.log 2>&1; then \
	    tail -n 40 $(ECO1)/logs/final.log; rm -f $@; exit 1; \
	fi
$(ECO1)/final/canceller.v: $(ECO1)/final/canceller.def ;

$(eval $(call stamp_rule,$(ECO1)/gds.inputs,scripts/merge_gds.py $(ECO1)/final/canceller.def $(LANE_GROUP_LEF) $(LANE_GROUP_GDS)))
$(ECO1)/final/canceller.gds: $(ECO1)/gds.inputs
	@echo "eco1: GDS"
	@MERGE_DEF=$(ECO1)/final/canceller.def MERGE_GDS=$@ MERGE_EMPTY='fakeram_256x64 fakeregfile_128x64' \
	    MERGE_LEF="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(LANE_GROUP_LEF)" MERGE_CELLS="$(LANE_GROUP_GDS)" \
	    klayout -zz -r scripts/merge_gds.py > $(ECO1)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO1)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(ECO1)/logs/gds.log

# The chain counts after the ECO, for the scan trace: the released stitch log
# with the ECO's lines for the chains that it changed
$(ECO1)/logs/scan_stitch.log: $(CANCELLER)/logs/scan_stitch.log $(ECO1)/2_eco_route.odb
	cat $(CANCELLER)/logs/scan_stitch.log > $@
	grep '^scan: chain' $(ECO1)/logs/eco.log >> $@

eco1-sources: $(ECO1)/src/applied
eco1-synth: $(ECO1)/synth/canceller.v
eco1-patch: $(ECO1)/patch.tcl
eco1-route: $(ECO1)/2_eco_route.odb
eco1-final eco1: $(ECO1)/final/canceller.def $(ECO1)/final/canceller.gds $(ECO1)/logs/scan_stitch.log

# The frozen check's exceptions follow the ECO: the committed list must be
# the one that the stage's removed cells give
.PHONY: eco1-frozen-list eco1-frozen-check
eco1-frozen-list: $(ECO1)/2_eco_route.odb
	python3 scripts/eco/frozen_except.py $(ECO1)/reports/eco_removed.txt --out signoff/canceller_eco1.frozen.toml
eco1-frozen-check: $(ECO1)/2_eco_route.odb
	@python3 scripts/eco/frozen_except.py $(ECO1)/reports/eco_removed.txt --out $(ECO1)/reports/frozen.toml
	@cmp -s $(ECO1)/reports/frozen.toml signoff/canceller_eco1.frozen.toml \
	    || { diff $(ECO1)/reports/frozen.toml signoff/canceller_eco1.frozen.toml | head; \
	         echo "eco1: signoff/canceller_eco1.frozen.toml is not the list of this ECO (make eco1-frozen-list)"; exit 1; }
	@echo "eco1: the frozen exceptions are the $$(grep -c '^    "' signoff/canceller_eco1.frozen.toml) cells that the stage removed"

# Hand-offs of both releases
# Release 1.0 from its own databases and sign-off runs, release 1.1 with the
# ECO'd top in place of the released one. The partition is release 1.0's in
# both, so its files must be byte for byte the same in the two hand-offs;
# release 1.1's manifest names each of them as the same, and is not written
# where one differs. A SPEF file may differ in its *DATE line alone, which a
# re-run of the partition's sign-off on the same layout changes. The
# constraints are not compared: release 1.1's read without the sign-off
# command's helpers. HANDOFF_REFERENCE_MANIFEST names release 1.0's manifest,
# by default the one that handoff-1.0 writes.
HANDOFF_REFERENCE_MANIFEST ?= build/handoff_1.0/MANIFEST
.PHONY: handoff-1.0 handoff-1.1 handoff-partition-same
handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_1.0 HANDOFF_WORK=build/handoff_work_1.0

handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff_1.1 HANDOFF_WORK=build/handoff_work_1.1 \
	    HANDOFF_RUN_canceller=build/signoff/canceller_eco1 HANDOFF_REPORT_NAME_canceller=canceller_eco1 \
	    HANDOFF_TOP_GDS=$(ECO1)/final/canceller.gds FLAT=build/flat_timing_eco1 \
	    HANDOFF_SAME_AS="--same-as $(HANDOFF_REFERENCE_MANIFEST) lane_group/ 'release 1.0'"

handoff-partition-same:
	@for manifest in $(HANDOFF_REFERENCE_MANIFEST) build/handoff_1.1/MANIFEST; do \
	    test -s $$manifest || { echo "no manifest $$manifest"; exit 1; }; \
	done
	@python3 scripts/handoff/same_files.py $(HANDOFF_REFERENCE_MANIFEST) build/handoff_1.1/MANIFEST \
	    --prefix lane_group/ --kinds .gds .lef .lib .v .spef

# The comparison's own cases on small made-up hand-offs: a SPEF changed in its
# date alone passes, a changed parasitic, a changed GDS and a missing file fail
.PHONY: handoff-same-cases
handoff-same-cases:
	python3 tests/handoff/same_files_cases.py build/handoff_same_cases

# Saturation of the error counts takes 65,535 flagged cycles, about 18 s of
# simulation, which the sign-off's bench of twelve runs within 40 s cannot
# hold. The run is in the ECO's bench and runs here on its own.
.PHONY: eco1-bench-saturation
eco1-bench-saturation: $(ECO1)/src/applied
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DESIGN=designs/canceller_eco1.json \
	    BENCH_DIR=$(ECO1)/bench RUNS='+test=countsat +seed=15'
