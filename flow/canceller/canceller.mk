# Top level canceller: synthesis and layout to the final DEF and GDS
#
# The partitions come in as hardened blocks, by their abstract and their slow
# and fast timing views. Point LANE_GROUP_LEF, LANE_GROUP_LIB and
# LANE_GROUP_FAST_LIB elsewhere to lay out the top against other views.

CANCELLER_SOURCES := rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/clock_gate.sv \
    rtl/common/sram_256x64.sv rtl/top/canceller_pkg.sv \
    $(filter-out rtl/top/canceller_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
CANCELLER := build/canceller$(if $(GRADE),_$(GRADE))
CANCELLER_RTL := $(CANCELLER_SOURCES)
CANCELLER_SDC := constraints/canceller_func.sdc
CANCELLER_THREADS ?= 3
LANE_GROUP_LEF ?= $(LANE)/views/lane_group.lef
LANE_GROUP_LIB ?= $(LANE)/views/lane_group_ss.lib
LANE_GROUP_FAST_LIB ?= $(LANE)/views/lane_group_ff.lib

# Views written from the partition's placement, before its tree, lump its
# whole clock net at its link_clk pin (3.6 pF), which no top buffer can drive.
# Against such views the top's clock tree and routing take a copy with the
# pin load of a clock root buffer (BUFx16f, 2.18 fF), by
# LANE_GROUP_TREE_LIB=$(CANCELLER)/views/lane_group_ss_tree.lib, and their
# figures are estimates.
LANE_GROUP_TREE_LIB ?= $(LANE_GROUP_LIB)
PARTITION_CLOCK_PIN_FF ?= 2.18

# Mean clock arrival at the partition's registers at SS, which the views step
# measures on the partition's database; each partition pin leads the top's
# registers by this much. PARTITION_INSERTION_PS overrides the measured value.
PARTITION_INSERTION_FILE := $(LANE)/views/insertion_ps.txt
PARTITION_INSERTION_PS ?=

# Mean clock arrival at the partition's registers at FF, which the clock
# balance after routing holds as the lead at that corner too
PARTITION_INSERTION_FF_FILE := $(LANE)/views/insertion_ff_ps.txt

# The partition's layout for the top's GDS
LANE_GROUP_GDS ?= $(LANE)/final/lane_group.gds

# Power drawn by each partition in the top's own drop estimate: the
# partition's sign-off figure at the workload, rounded up; the plan's
# estimate of 56 mW at the 4.5 GBd grade
PARTITION_POWER_MW ?= $(if $(GRADE),56,52)

CANCELLER_ENV = THREADS=$(CANCELLER_THREADS) CANCELLER_BUILD=$(CANCELLER) \
    CANCELLER_NETLIST=$(CANCELLER)/synth/canceller.v CANCELLER_SDC=$(CANCELLER_SDC) \
    LANE_GROUP_LEF=$(LANE_GROUP_LEF) LANE_GROUP_LIB=$(LANE_GROUP_LIB) LANE_GROUP_TREE_LIB=$(LANE_GROUP_TREE_LIB) \
    LANE_GROUP_FAST_LIB=$(LANE_GROUP_FAST_LIB) \
    PARTITION_INSERTION_FILE=$(PARTITION_INSERTION_FILE) PARTITION_INSERTION_FF_FILE=$(PARTITION_INSERTION_FF_FILE) PARTITION_INSERTION_PS=$(PARTITION_INSERTION_PS) PARTITION_POWER_MW=$(PARTITION_POWER_MW)

.PHONY: canceller-synth canceller-floorplan canceller-place canceller-cts canceller-route canceller-balance canceller-hold-repair canceller-fill \
    canceller-final canceller-bumps clean-canceller

# One top layout stage: flow/canceller/STAGE.tcl reads the checkpoint before it
# and writes its own.
# $(call canceller_stage,STAGE,OUTPUT,INPUTS)
define canceller_stage
$(eval $(call stamp_rule,$(CANCELLER)/$(1).inputs,flow/canceller/$(1).tcl flow/common/libraries.tcl tools/layout/top_repair.tcl \
    constraints/budgets.tcl $(if $(GRADE),flow/canceller/grade_$(GRADE).tcl) $(3)))
$(2): $(CANCELLER)/$(1).inputs
	@mkdir -p $(CANCELLER)/logs
	@echo "canceller: $(1)"
	@start=$$$$(date +%s); \
	if ! $(CANCELLER_ENV) $(LAYOUT) flow/canceller/$(1).tcl > $(CANCELLER)/logs/$(1).log 2>&1; then \
	    tail -n 40 $(CANCELLER)/logs/$(1).log; rm -f $$@; exit 1; \
	fi; \
	echo "canceller: $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

# Top synthesis, the partition as a black box with its timing view
$(eval $(call stamp_rule,$(CANCELLER)/synth.inputs,tools/synth.tcl $(CANCELLER_RTL) $(CANCELLER_SDC) constraints/budgets.tcl $(LANE_GROUP_LIB)))
$(CANCELLER)/synth/canceller.v: $(CANCELLER)/synth.inputs
	@mkdir -p $(CANCELLER)/logs $(@D)
	@printf '%s\n' $(CANCELLER_RTL) > $(CANCELLER)/synth/files.txt
	@echo "canceller: synthesis"
	@start=$$(date +%s); \
	if ! $(SYNTHESIZE) top=canceller out=$(CANCELLER)/synth files=$(CANCELLER)/synth/files.txt \
	        sdc=$(CANCELLER_SDC) threads=$(CANCELLER_THREADS) blocks=$(LANE_GROUP_LIB) blackbox=lane_group \
	        > $(CANCELLER)/logs/synth.log 2>&1; then \
	    tail -n 40 $(CANCELLER)/logs/synth.log; rm -f $@; exit 1; \
	fi; \
	echo "canceller: synthesis took $$(( $$(date +%s) - start )) s"

# Top layout
$(eval $(call canceller_stage,floorplan,$(CANCELLER)/1_floorplan.odb,$(CANCELLER)/synth/canceller.v $(CANCELLER_SDC) $(LANE_GROUP_LEF) $(LANE_GROUP_LIB)))
$(eval $(call canceller_stage,pdn,$(CANCELLER)/2_pdn.odb,$(CANCELLER)/1_floorplan.odb))
$(eval $(call canceller_stage,pins,$(CANCELLER)/3_pins.odb,$(CANCELLER)/2_pdn.odb flow/canceller/frozen_pins.txt))
$(eval $(call canceller_stage,scan_swap,$(CANCELLER)/3_scan.odb,$(CANCELLER)/3_pins.odb flow/common/scan.tcl))
$(eval $(call canceller_stage,scan_stitch,$(CANCELLER)/4_stitched.odb,$(CANCELLER)/3_scan.odb flow/common/scan.tcl $(CANCELLER_SDC) $(LANE_GROUP_LIB)))
$(eval $(call canceller_stage,global_place,$(CANCELLER)/4_global_place.odb,$(CANCELLER)/4_stitched.odb $(CANCELLER_SDC) $(LANE_GROUP_LIB)))
$(eval $(call canceller_stage,detail_place,$(CANCELLER)/5_detail_place.odb,$(CANCELLER)/4_global_place.odb))
$(eval $(call canceller_stage,cts,$(CANCELLER)/6_cts.odb,$(CANCELLER)/5_detail_place.odb $(CANCELLER_SDC) $(LANE_GROUP_TREE_LIB) $(PARTITION_INSERTION_FILE)))
$(eval $(call canceller_stage,route,$(CANCELLER)/7_route.odb,$(CANCELLER)/6_cts.odb $(CANCELLER_SDC) $(LANE_GROUP_TREE_LIB) $(LANE_GROUP_FAST_LIB)))
$(eval $(call canceller_stage,clock_balance,$(CANCELLER)/7_balance.odb,$(CANCELLER)/7_route.odb flow/common/parasitics.tcl flow/common/reports.tcl $(CANCELLER_SDC) $(LANE_GROUP_TREE_LIB) $(LANE_GROUP_FAST_LIB) $(PARTITION_INSERTION_FILE) $(PARTITION_INSERTION_FF_FILE)))
$(eval $(call canceller_stage,hold_repair,$(CANCELLER)/7_hold.odb,$(CANCELLER)/7_balance.odb flow/common/parasitics.tcl flow/common/reports.tcl $(CANCELLER_SDC) $(LANE_GROUP_TREE_LIB) $(LANE_GROUP_FAST_LIB)))
$(eval $(call canceller_stage,fill,$(CANCELLER)/8_fill.odb,$(CANCELLER)/7_hold.odb))
$(eval $(call canceller_stage,final,$(CANCELLER)/final/canceller.def,$(CANCELLER)/8_fill.odb))

# GDS: the final DEF merged with the kit's cell layouts and the partition's
# own GDS. The kit has no layout for the capture memories or for the
# partition's window memories, so they stay empty cells.
$(eval $(call stamp_rule,$(CANCELLER)/gds.inputs,scripts/merge_gds.py $(CANCELLER)/final/canceller.def $(LANE_GROUP_LEF) $(LANE_GROUP_GDS)))
$(CANCELLER)/final/canceller.gds: $(CANCELLER)/gds.inputs
	@echo "canceller: GDS"
	@MERGE_DEF=$(CANCELLER)/final/canceller.def MERGE_GDS=$@ MERGE_EMPTY='fakeram_256x64 fakeregfile_128x64' \
	    MERGE_LEF="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(LANE_GROUP_LEF)" MERGE_CELLS="$(LANE_GROUP_GDS)" \
	    klayout -zz -r scripts/merge_gds.py > $(CANCELLER)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(CANCELLER)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(CANCELLER)/logs/gds.log

ifneq ($(LANE_GROUP_TREE_LIB),$(LANE_GROUP_LIB))
$(LANE_GROUP_TREE_LIB): $(LANE_GROUP_LIB) scripts/clock_pin_view.py
	@mkdir -p $(@D)
	python3 scripts/clock_pin_view.py $(LANE_GROUP_LIB) $@ link_clk $(PARTITION_CLOCK_PIN_FF)
endif

# The bump map comes with the power grid
$(CANCELLER)/bumps.toml: $(CANCELLER)/2_pdn.odb

# The sign-off configuration reads the committed copy of the bump map, which
# must equal the one that the power grid step writes. Renew it after a change
# of the die.
canceller-bumps: $(CANCELLER)/bumps.toml
	cp $(CANCELLER)/bumps.toml signoff/canceller.bumps.toml

canceller-synth: $(CANCELLER)/synth/canceller.v
canceller-floorplan: $(CANCELLER)/3_pins.odb
canceller-place: $(CANCELLER)/5_detail_place.odb
canceller-cts: $(CANCELLER)/6_cts.odb
canceller-route: $(CANCELLER)/7_route.odb
canceller-balance: $(CANCELLER)/7_balance.odb
canceller-hold-repair: $(CANCELLER)/7_hold.odb
canceller-fill: $(CANCELLER)/8_fill.odb
canceller-final: $(CANCELLER)/final/canceller.def $(CANCELLER)/final/canceller.gds

clean-canceller:
	rm -rf $(CANCELLER)/synth $(CANCELLER)/*.odb $(CANCELLER)/*.def $(CANCELLER)/*.inputs \
	    $(CANCELLER)/logs $(CANCELLER)/reports $(CANCELLER)/bumps.toml $(CANCELLER)/final

# Picture of the routed top for the documents
.PHONY: canceller-picture
canceller-picture: $(CANCELLER)/final/canceller.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CANCELLER)/final/canceller.def PICTURE_PNG=$(CANCELLER)/route_full.png \
	    PICTURE_LEFS=$(LANE_GROUP_LEF) PICTURE_WIDTH=1600 openroad -exit -no_splash -no_init -threads $(THREADS) \
	    scripts/layout_picture.tcl > $(CANCELLER)/logs/picture.log 2>&1
	convert $(CANCELLER)/route_full.png -resize 700x -colors 64 doc/images/canceller_routed.png
