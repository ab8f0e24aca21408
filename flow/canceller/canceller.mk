# Top level canceller: synthesis and layout through detailed placement
#
# The partitions come in as hardened blocks, by their abstract and slow-corner
# timing view. Point LANE_GROUP_LEF and LANE_GROUP_LIB elsewhere to place the
# top against other views of the partition.

CANCELLER := build/canceller
CANCELLER_RTL := rtl/common/reset_synchronizer.sv rtl/common/synchronizer.sv rtl/common/clock_gate.sv \
    rtl/common/sram_256x64.sv rtl/top/canceller_pkg.sv \
    $(filter-out rtl/top/canceller_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
CANCELLER_SDC := constraints/canceller_func.sdc
CANCELLER_THREADS ?= 3
LANE_GROUP_LEF ?= $(LANE)/lane_group.lef
LANE_GROUP_LIB ?= $(LANE)/lane_group_ss.lib

# Power drawn by each partition in the top's own drop estimate, until the
# partition's run gives a figure
PARTITION_POWER_MW ?= 25

CANCELLER_ENV = THREADS=$(CANCELLER_THREADS) CANCELLER_BUILD=$(CANCELLER) \
    CANCELLER_NETLIST=$(CANCELLER)/synth/canceller.v CANCELLER_SDC=$(CANCELLER_SDC) \
    LANE_GROUP_LEF=$(LANE_GROUP_LEF) LANE_GROUP_LIB=$(LANE_GROUP_LIB) \
    PARTITION_POWER_MW=$(PARTITION_POWER_MW)

.PHONY: canceller-synth canceller-floorplan canceller-place canceller-bumps clean-canceller

# One top layout stage: flow/canceller/STAGE.tcl reads the checkpoint before it
# and writes its own.
# $(call canceller_stage,STAGE,OUTPUT,INPUTS)
define canceller_stage
$(eval $(call stamp_rule,$(CANCELLER)/$(1).inputs,flow/canceller/$(1).tcl flow/common/libraries.tcl $(3)))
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
$(eval $(call stamp_rule,$(CANCELLER)/synth.inputs,tools/synth.tcl $(CANCELLER_RTL) $(CANCELLER_SDC) $(LANE_GROUP_LIB)))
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
$(eval $(call canceller_stage,pins,$(CANCELLER)/2_pins.odb,$(CANCELLER)/1_floorplan.odb))
$(eval $(call canceller_stage,pdn,$(CANCELLER)/3_pdn.odb,$(CANCELLER)/2_pins.odb))
$(eval $(call canceller_stage,global_place,$(CANCELLER)/4_global_place.odb,$(CANCELLER)/3_pdn.odb $(CANCELLER_SDC) $(LANE_GROUP_LIB)))
$(eval $(call canceller_stage,detail_place,$(CANCELLER)/5_detail_place.odb,$(CANCELLER)/4_global_place.odb))

# The bump map comes with the power grid
$(CANCELLER)/bumps.toml: $(CANCELLER)/3_pdn.odb

# The sign-off configuration reads the committed copy of the bump map, which
# must equal the one that the power grid step writes. Renew it after a change
# of the die.
canceller-bumps: $(CANCELLER)/bumps.toml
	cp $(CANCELLER)/bumps.toml signoff/canceller.bumps.toml

canceller-synth: $(CANCELLER)/synth/canceller.v
canceller-floorplan: $(CANCELLER)/3_pdn.odb
canceller-place: $(CANCELLER)/5_detail_place.odb

clean-canceller:
	rm -rf $(CANCELLER)/synth $(CANCELLER)/*.odb $(CANCELLER)/*.def $(CANCELLER)/*.inputs \
	    $(CANCELLER)/logs $(CANCELLER)/reports $(CANCELLER)/bumps.toml
