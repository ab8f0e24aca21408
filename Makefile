# Gladstone-EC implementation flow
#
# Every stage writes a checkpoint under build/NAME/. A stage reruns only when
# the content of one of its inputs changes: its inputs are hashed into
# build/NAME/STAGE.inputs, which is rewritten only when the hashes differ.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 6
export THREADS
export FLOW_HOME ?= /opt/orfs/flow

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

# Speed grade
# Without GRADE, make builds both levels at 4.25 GBd into build/lane_group and
# build/canceller. With GRADE=4g5 it builds them at 4.5 GBd (plan "Speed grade
# 4.5 GBd") into build/lane_group_4g5 and build/canceller_4g5. The constraints
# and the flow's settings read the grade from SPEED_GRADE, and the flow's
# scripts their folder from BUILD_DIR.
GRADE ?=
ifeq ($(GRADE),)
LANE := build/lane_group
else
export SPEED_GRADE := $(GRADE)
LANE := build/lane_group_$(GRADE)
export BUILD_DIR := $(LANE)
endif
LANE_RTL := rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/clock_gate.sv \
    rtl/common/sram_1r1w_128x64.sv $(sort $(wildcard rtl/lane_group/*.sv))
LANE_SDC := constraints/lane_group_func.sdc
LANE_SETTINGS := flow/lane_group/config.tcl flow/common/libraries.tcl constraints/budgets.tcl \
    $(if $(GRADE),flow/lane_group/grade_$(GRADE).tcl)

.PHONY: all synth floorplan place report ci-flow check-floorplan check-floorplan-negative \
    clock_tree global_route antenna detail_route fill final picture views lane_group-views equivalence-lane_group clean-lane_group \
    ci-flow-negative FORCE
FORCE:

all: place

# Content stamps
# $(call stamp_rule,STAMP,INPUTS)
# Each writes through a file of its own, so that makes that run side by side
# in one tree, as `make signoff` starts them, don't race on a stamp.
define stamp_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D) && new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# One layout stage: a script under flow/lane_group/ that reads the checkpoint
# before it and writes its own.
# $(call layout_stage,STAGE,OUTPUT,INPUTS)
define layout_stage
$(eval $(call stamp_rule,$(LANE)/$(1).inputs,flow/lane_group/$(1).tcl $(LANE_SETTINGS) $(3)))
$(2): $(LANE)/$(1).inputs
	@mkdir -p $(LANE)/logs
	@echo "lane_group: $(1)"
	@start=$$$$(date +%s); \
	if ! $(LAYOUT) flow/lane_group/$(1).tcl > $(LANE)/logs/$(1).log 2>&1; then \
	    tail -n 40 $(LANE)/logs/$(1).log; rm -f $$@; exit 1; \
	fi; \
	echo "lane_group: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Partition synthesis
$(eval $(call stamp_rule,$(LANE)/synth.inputs,tools/synth.tcl $(LANE_RTL) $(LANE_SDC) constraints/budgets.tcl))
$(LANE)/synth/lane_group.v: $(LANE)/synth.inputs
	@mkdir -p $(LANE)/logs $(@D)
	@printf '%s\n' $(LANE_RTL) > $(LANE)/synth/files.txt
	@echo "lane_group: synthesis"
	@start=$$(date +%s); \
	if ! $(SYNTHESIZE) top=lane_group out=$(LANE)/synth files=$(LANE)/synth/files.txt \
	        sdc=$(LANE_SDC) threads=$(THREADS) > $(LANE)/logs/synth.log 2>&1; then \
	    tail -n 40 $(LANE)/logs/synth.log; rm -f $@; exit 1; \
	fi; \
	echo "lane_group: synthesis took $$(( $$(date +%s) - start )) s"
	@python3 scripts/vt_share.py $@ > $(LANE)/synth/vt_share.txt && cat $(LANE)/synth/vt_share.txt

# Partition layout, through detailed placement
$(eval $(call layout_stage,floorplan,$(LANE)/floorplan.odb,$(LANE)/synth/lane_group.v flow/common/scan.tcl))
$(eval $(call layout_stage,macro_place,$(LANE)/macros.odb,$(LANE)/floorplan.odb))
$(eval $(call layout_stage,pin_place,$(LANE)/pins.odb,$(LANE)/macros.odb))
$(eval $(call layout_stage,power_grid,$(LANE)/power.odb,$(LANE)/pins.odb))
$(eval $(call layout_stage,scan_swap,$(LANE)/scan.odb,$(LANE)/power.odb flow/common/scan.tcl))
$(eval $(call layout_stage,scan_stitch,$(LANE)/stitched.odb,$(LANE)/scan.odb flow/common/scan.tcl $(LANE_SDC)))
$(eval $(call layout_stage,global_place,$(LANE)/global.odb,$(LANE)/stitched.odb $(LANE_SDC)))
$(eval $(call layout_stage,detail_place,$(LANE)/placed.odb,$(LANE)/global.odb))
$(eval $(call layout_stage,report_timing,$(LANE)/reports/timing.rpt,$(LANE)/placed.odb $(LANE_SDC) flow/common/reports.tcl))

# Partition layout, from the clock tree to the final database
$(eval $(call layout_stage,clock_tree,$(LANE)/cts.odb,$(LANE)/placed.odb $(LANE_SDC) flow/common/reports.tcl))
$(eval $(call layout_stage,global_route,$(LANE)/groute.odb,$(LANE)/cts.odb $(LANE_SDC) flow/common/reports.tcl))
$(eval $(call layout_stage,antenna,$(LANE)/antenna.odb,$(LANE)/groute.odb))
$(eval $(call layout_stage,detail_route,$(LANE)/routed.odb,$(LANE)/antenna.odb))
$(eval $(call layout_stage,fill,$(LANE)/filled.odb,$(LANE)/routed.odb))
$(eval $(call layout_stage,final,$(LANE)/final/lane_group.def,$(LANE)/filled.odb $(LANE_SDC) flow/common/reports.tcl))
$(LANE)/final/lane_group.odb $(LANE)/final/lane_group.v: $(LANE)/final/lane_group.def ;

# GDS: the final DEF merged with the kit's cell layouts. The window memories
# have no layout in the kit, so they stay empty cells in the GDS.
$(eval $(call stamp_rule,$(LANE)/gds.inputs,scripts/merge_gds.py $(LANE)/final/lane_group.def))
$(LANE)/final/lane_group.gds: $(LANE)/gds.inputs
	@echo "lane_group: GDS"
	@MERGE_DEF=$(LANE)/final/lane_group.def MERGE_GDS=$@ MERGE_EMPTY='fakeregfile_*' \
	    klayout -zz -r scripts/merge_gds.py > $(LANE)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LANE)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(LANE)/logs/gds.log

# Views for the top: an abstract and one timing model a corner, each written
# in a session with that corner alone, from constraints without the driving
# cells, which a timing model would otherwise count into every arc
LANE_VIEW_STAGE ?= final
LANE_VIEW_DB = $(if $(filter final,$(LANE_VIEW_STAGE)),$(LANE)/final/lane_group.odb,$(LANE)/$(LANE_VIEW_STAGE).odb)
$(LANE)/views/view.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
# The views take the flow's own extraction, which agrees with sign-off's, or
# the SPEF files in LANE_VIEW_SPEF_DIR (SS.spef, TT.spef, FF.spef).
LANE_VIEW_SPEF_DIR ?=
LANE_VIEW_SPEF = $(if $(LANE_VIEW_SPEF_DIR),$(foreach corner,SS TT FF,$(LANE_VIEW_SPEF_DIR)/$(corner).spef))
$(eval $(call stamp_rule,$(LANE)/views.inputs,flow/lane_group/views.tcl $(LANE_SETTINGS) $(LANE_VIEW_DB) $(LANE)/views/view.sdc $(LANE_VIEW_SPEF)))
$(LANE)/views/lane_group.lef: $(LANE)/views.inputs
	@echo "lane_group: views from $(LANE_VIEW_DB) $(if $(LANE_VIEW_SPEF_DIR),with the parasitics in $(LANE_VIEW_SPEF_DIR))"
	@for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(LANE_VIEW_DB) VIEW_SPEF_DIR=$(LANE_VIEW_SPEF_DIR) $(LAYOUT) flow/lane_group/views.tcl \
	        > $(LANE)/logs/views_$$corner.log 2>&1 || { tail -n 30 $(LANE)/logs/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	@ls $(LANE)/views
$(LANE)/views/lane_group_ss.lib $(LANE)/views/lane_group_tt.lib $(LANE)/views/lane_group_ff.lib $(LANE)/views/insertion_ps.txt \
    $(LANE)/views/insertion_ff_ps.txt: $(LANE)/views/lane_group.lef ;

synth: $(LANE)/synth/lane_group.v
floorplan: $(LANE)/scan.odb
place: $(LANE)/placed.odb
report: $(LANE)/reports/timing.rpt
clock_tree: $(LANE)/cts.odb
global_route: $(LANE)/groute.odb
antenna: $(LANE)/antenna.odb
detail_route: $(LANE)/routed.odb
fill: $(LANE)/filled.odb
final: $(LANE)/final/lane_group.def $(LANE)/final/lane_group.gds
views lane_group-views: $(LANE)/views/lane_group.lef

# CI: the partition through global placement, then its checks in both modes
ci-flow: $(LANE)/global.odb
	@mkdir -p $(LANE)/reports
	CHECK_MODE=func $(LAYOUT) flow/lane_group/check_flow.tcl > $(LANE)/logs/check_flow_func.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(LANE)/logs/check_flow_func.log; exit 1; }
	CHECK_MODE=shift $(LAYOUT) flow/lane_group/check_flow.tcl > $(LANE)/logs/check_flow_shift.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(LANE)/logs/check_flow_shift.log; exit 1; }
	@cat $(LANE)/reports/check_flow_func.rpt $(LANE)/reports/check_flow_shift.rpt
	$(MAKE) --no-print-directory check-floorplan

# The flow check must fail on constraints that leave the register file's hold
# checks without their derate
ci-flow-negative: $(LANE)/global.odb
	@mkdir -p $(LANE)/negative
	grep -v '^set_timing_derate -early 1.10 -cell_check' constraints/lane_group_func.sdc > $(LANE)/negative/lane_group_func.sdc
	@! cmp -s constraints/lane_group_func.sdc $(LANE)/negative/lane_group_func.sdc || { echo "no hold derate to remove"; exit 1; }
	@if CHECK_MODE=func CHECK_SDC=$(LANE)/negative/lane_group_func.sdc CHECK_REPORTS=$(LANE)/negative $(LAYOUT) flow/lane_group/check_flow.tcl \
	        > $(LANE)/negative/check_flow.log 2>&1; then \
	    echo "flow check passed constraints without the memory's hold derate"; exit 1; \
	fi
	@grep '^FAIL memory derate: hold check' $(LANE)/negative/check_flow.log \
	    || { echo "flow check failed, but not on the memory's hold derate"; tail -n 5 $(LANE)/negative/check_flow.log; exit 1; }
	@! grep '^FAIL memory derate: setup check' $(LANE)/negative/check_flow.log
	@echo "flow check caught the missing hold derate"

check-floorplan: $(LANE)/global.odb
	@mkdir -p $(LANE)/reports
	openroad -exit -no_splash -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(LANE)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN)|Error' $(LANE)/logs/check_floorplan.log | tee $(LANE)/reports/check_floorplan.rpt; \
	    exit $$status

# The floorplan check must fail on a design with a pin in the keep-out, a
# mirrored memory and a broken chain
check-floorplan-negative: $(LANE)/global.odb
	@mkdir -p $(LANE)/negative
	openroad -exit -no_splash -no_init -threads $(THREADS) tests/cases/floorplan_faults.tcl > $(LANE)/negative/inject.log 2>&1
	@if FLOORPLAN_DEF=$(LANE)/negative/faulty.def \
	    openroad -exit -no_splash -no_init -threads $(THREADS) scripts/check_floorplan.tcl > $(LANE)/negative/check.log 2>&1; then \
	    echo "floorplan check passed a faulty design"; exit 1; \
	fi
	@grep -E '^FAIL' $(LANE)/negative/check.log
	@for fault in pin_keepout macro_orientation scan_chains; do \
	    grep -q "^FAIL $$fault" $(LANE)/negative/check.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "floorplan check caught every injected fault"

# Picture of the placed partition for the documents
picture: $(LANE)/placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/placed.def PICTURE_PNG=$(LANE)/placed_full.png \
	    PICTURE_WIDTH=1200 openroad -exit -no_splash -no_init -threads $(THREADS) scripts/layout_picture.tcl > $(LANE)/logs/picture.log 2>&1
	convert $(LANE)/placed_full.png -resize 400x -colors 64 doc/images/lane_group_placed.png

# Equivalence of the global-placement netlist with the RTL
equivalence-lane_group: $(LANE)/global.odb
	$(call prove_equal,lane_group,$(LANE_RTL),$(LANE)/global.v,$(LANE)/synth/stages,$(LANE)/equivalence,link_clk,scan_en: 0,scan_out)

clean-lane_group:
	rm -rf $(LANE)

-include flow/canceller/canceller.mk

# The project's own checks across both levels
include flow/canceller/check_top.mk
include flow/flat_timing.mk
include flow/summed_drop.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include flow/handoff.mk
include flow/handoff_grade.mk
include tests/mutants/leak15.mk
include tb/long_runs.mk
include tests/mutants/leak_counter.mk
include tests/mutants/capture_wire.mk
include tests/mutants/row_pointer.mk
include flow/grade.mk

# Continuous integration: every CI step, with a closing count
.PHONY: ci signoff
ci:
	tests/ci/run_checks.sh

# Both levels from RTL to GDS, the sign-off command on each, then the
# project's own checks; SIGNOFF_RECORD=--record adds the figures to runs/
signoff:
	scripts/signoff_all.sh
