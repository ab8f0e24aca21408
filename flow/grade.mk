# The 4.5 GBd speed grade: the project's own checks on the grade's layouts and
# sign-off runs
#
# The layouts come from make GRADE=4g5 (build/lane_group_4g5 and
# build/canceller_4g5), and the sign-off runs go to build/signoff/NAME_4g5.
# Each target runs the released check on the grade's files.

GRADE_NAME := 4g5
GRADE_LANE := build/lane_group_$(GRADE_NAME)
GRADE_TOP := build/canceller_$(GRADE_NAME)
GRADE_RUN_LANE := build/signoff/lane_group_$(GRADE_NAME)
GRADE_RUN_TOP := build/signoff/canceller_$(GRADE_NAME)
GRADE_PERIOD_NS := 0.888
GRADE_FLAT := build/flat_timing_$(GRADE_NAME)
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME)

.PHONY: grade-floorplan grade-floorplan-negative grade-top-floorplan grade-scan-flush grade-reset-xcheck \
    grade-flat-timing grade-flat-timing-negative grade-summed-drop grade-bench-leak15 grade-bench-saturation \
    grade-clock-flavours grade-clock-flavours-negative grade-pictures

# Floorplan and scan targets of both levels
grade-floorplan:
	$(GRADE_MAKE) check-floorplan
grade-floorplan-negative:
	$(GRADE_MAKE) check-floorplan-negative
grade-top-floorplan:
	$(GRADE_MAKE) check-top-floorplan TOP_FLOORPLAN_DEF=$(GRADE_TOP)/final/canceller.def

# Scan flush of all 20 chains on the final netlists
grade-scan-flush:
	$(GRADE_MAKE) scan-flush SCAN_BUILD=$(GRADE_TOP)/scan \
	    SCAN_TOP_NETLIST=$(GRADE_TOP)/final/canceller.v SCAN_LANE_NETLIST=$(GRADE_LANE)/final/lane_group.v \
	    SCAN_TOP_STITCH_LOG=$(GRADE_TOP)/logs/scan_stitch.log SCAN_LANE_STITCH_LOG=$(GRADE_LANE)/logs/scan_stitch.log

# Four-state reset on the RTL and on both sign-off runs' final netlists
grade-reset-xcheck:
	$(GRADE_MAKE) reset-xcheck reset-xcheck-final RESET_DESIGN=designs/canceller_$(GRADE_NAME).json \
	    RESET_BUILD=$(GRADE_TOP)/reset RESET_FINAL_TOP_NETLIST=$(GRADE_RUN_TOP)/layout/final.v \
	    RESET_FINAL_LANE_NETLIST=$(GRADE_RUN_LANE)/layout/final.v

# Flat timing of both levels against the grade's partition budgets
GRADE_FLAT_VARS = FLAT=$(GRADE_FLAT) FLAT_TOP_RUN=$(GRADE_RUN_TOP) FLAT_PARTITION_RUN=$(GRADE_RUN_LANE) \
    FLAT_BUDGETS=signoff/lane_group_$(GRADE_NAME).toml FLAT_AFE_INPUT=0.380
grade-flat-timing:
	$(GRADE_MAKE) flat-timing $(GRADE_FLAT_VARS)
grade-flat-timing-negative:
	$(GRADE_MAKE) flat-timing-negative $(GRADE_FLAT_VARS)

# Summed static drop of both levels, within the grade's split
grade-summed-drop:
	$(GRADE_MAKE) summed-drop SUMMED_DROP_PARTITION_RUN=$(GRADE_RUN_LANE) SUMMED_DROP_TOP_RUN=$(GRADE_RUN_TOP) \
	    SUMMED_DROP_LEF=$(GRADE_LANE)/views/lane_group.lef SUMMED_DROP_DEF=$(GRADE_TOP)/final/canceller.def \
	    SUMMED_DROP_PARTITION_LIMITS=signoff/lane_group_$(GRADE_NAME).limits.toml \
	    SUMMED_DROP_TOP_LIMITS=signoff/canceller_$(GRADE_NAME).limits.toml

# The bench's long runs at the grade's period
GRADE_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DESIGN=designs/canceller_$(GRADE_NAME).json \
    BENCH_DIR=$(GRADE_TOP)/bench LINK_PERIOD_NS=$(GRADE_PERIOD_NS)
grade-bench-leak15:
	$(GRADE_BENCH) RUNS='$(LEAK15_RUN)'
grade-bench-saturation:
	$(GRADE_BENCH) RUNS='+test=countsat +seed=15'

# Clock-tree flavours (review G2): in each clock and role the grade uses only
# the flavours of the 4.25 GBd layouts
GRADE_FLAVOURS := build/clock_flavours_$(GRADE_NAME)
grade-clock-flavours:
	@mkdir -p $(GRADE_FLAVOURS)
	python3 scripts/clock_flavours.py --reference lane_group lane_group=$(LANE)/final/lane_group.def \
	    lane_group_$(GRADE_NAME)=$(GRADE_LANE)/final/lane_group.def | tee $(GRADE_FLAVOURS)/lane_group.txt
	python3 scripts/clock_flavours.py --reference canceller canceller=build/canceller/final/canceller.def \
	    canceller_$(GRADE_NAME)=$(GRADE_TOP)/final/canceller.def | tee $(GRADE_FLAVOURS)/canceller.txt

# The count must fail on a copy of the grade's partition with one register
# tree buffer swapped from LVT to SLVT
grade-clock-flavours-negative:
	@mkdir -p $(GRADE_FLAVOURS)/negative
	@sed '0,/^\( *- clkbuf_leaf_[0-9]*_[^ ]* BUFx[0-9a-z]*_ASAP7_75t_\)L /s//\1SL /' $(GRADE_LANE)/final/lane_group.def \
	    > $(GRADE_FLAVOURS)/negative/lane_group.def
	@! cmp -s $(GRADE_LANE)/final/lane_group.def $(GRADE_FLAVOURS)/negative/lane_group.def || { echo "no buffer swapped"; exit 1; }
	@if python3 scripts/clock_flavours.py --reference lane_group lane_group=$(LANE)/final/lane_group.def \
	        swapped=$(GRADE_FLAVOURS)/negative/lane_group.def > $(GRADE_FLAVOURS)/negative/report.txt; then \
	    echo "clock flavours: the swapped buffer was not caught"; exit 1; fi
	@grep '^FAIL swapped: link_clk .* uses SLVT' $(GRADE_FLAVOURS)/negative/report.txt

# Placed timing of both levels by path group and interface (review G3)
.PHONY: grade-interface-timing
grade-interface-timing:
	@mkdir -p $(GRADE_LANE)/reports $(GRADE_TOP)/reports
	INTERFACE_LEVEL=lane_group INTERFACE_DB=$(GRADE_LANE)/placed.odb INTERFACE_SDC=constraints/lane_group_func.sdc \
	    INTERFACE_OUT=$(GRADE_LANE)/reports/interfaces_placed.rpt SPEED_GRADE=$(GRADE_NAME) \
	    $(LAYOUT) scripts/interface_timing.tcl > $(GRADE_LANE)/logs/interfaces_placed.log 2>&1 \
	    || { tail -n 20 $(GRADE_LANE)/logs/interfaces_placed.log; exit 1; }
	INTERFACE_LEVEL=canceller INTERFACE_DB=$(GRADE_TOP)/5_detail_place.odb INTERFACE_SDC=constraints/canceller_func.sdc \
	    INTERFACE_BLOCK_LEF=$(GRADE_LANE)/views/lane_group.lef INTERFACE_BLOCK_LIB=$(GRADE_LANE)/views/lane_group_ss.lib \
	    INTERFACE_OUT=$(GRADE_TOP)/reports/interfaces_placed.rpt SPEED_GRADE=$(GRADE_NAME) \
	    $(LAYOUT) scripts/interface_timing.tcl > $(GRADE_TOP)/logs/interfaces_placed.log 2>&1 \
	    || { tail -n 20 $(GRADE_TOP)/logs/interfaces_placed.log; exit 1; }
	@cat $(GRADE_LANE)/reports/interfaces_placed.rpt $(GRADE_TOP)/reports/interfaces_placed.rpt

# Pictures of both routed grade levels for the documents
.PHONY: grade-pictures
grade-pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_LANE)/final/lane_group.def PICTURE_PNG=$(GRADE_LANE)/routed_full.png \
	    PICTURE_WIDTH=1200 openroad -exit -no_splash -no_init -threads $(THREADS) scripts/layout_picture.tcl \
	    > $(GRADE_LANE)/logs/picture.log 2>&1
	convert $(GRADE_LANE)/routed_full.png -resize 400x -colors 64 doc/images/lane_group_$(GRADE_NAME)_routed.png
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_TOP)/final/canceller.def PICTURE_PNG=$(GRADE_TOP)/route_full.png \
	    PICTURE_LEFS=$(GRADE_LANE)/views/lane_group.lef PICTURE_WIDTH=1600 openroad -exit -no_splash -no_init \
	    -threads $(THREADS) scripts/layout_picture.tcl > $(GRADE_TOP)/logs/picture.log 2>&1
	convert $(GRADE_TOP)/route_full.png -resize 700x -colors 64 doc/images/canceller_$(GRADE_NAME)_routed.png
