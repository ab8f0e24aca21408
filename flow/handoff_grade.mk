# Hand-off of the 4.5 GBd speed grade
#
# The hand-off of flow/handoff.mk on the grade's sign-off runs, layouts and
# flat timing. GRADE makes every session that reads the constraints take the
# grade's period and budgets.

HANDOFF_GRADE_NAME := 4g5

# The grade's first budget set: its row of constraints/budgets.tcl and the
# partition's grade configuration, as both stood when the grade began. The
# revised set comes from HANDOFF_GRADE_REVISION_COMMIT, the commit of the one
# revision of that row, or from the checkout where it is empty.
HANDOFF_GRADE_FIRST_COMMIT ?= e1b5e9be8e6f2ddf976c702f5f344d95fc256e07
HANDOFF_GRADE_REVISION_COMMIT ?=
HANDOFF_GRADE_FIRST_FLAT ?= runs/excerpts/flat_timing_$(HANDOFF_GRADE_NAME)_first.txt
HANDOFF_GRADE_BUDGET_FILES := constraints/lane_group_func.sdc constraints/lane_group_shift.sdc \
    signoff/lane_group_$(HANDOFF_GRADE_NAME).toml constraints/budgets.tcl

HANDOFF_GRADE_VARS = HANDOFF=build/handoff_$(HANDOFF_GRADE_NAME) HANDOFF_WORK=build/handoff_work_$(HANDOFF_GRADE_NAME) GRADE=$(HANDOFF_GRADE_NAME) \
    HANDOFF_RUN_lane_group=build/signoff/lane_group_$(HANDOFF_GRADE_NAME) \
    HANDOFF_RUN_canceller=build/signoff/canceller_$(HANDOFF_GRADE_NAME) \
    HANDOFF_REPORT_NAME_lane_group=lane_group_$(HANDOFF_GRADE_NAME) \
    HANDOFF_REPORT_NAME_canceller=canceller_$(HANDOFF_GRADE_NAME) \
    HANDOFF_GDS_lane_group=build/lane_group_$(HANDOFF_GRADE_NAME)/final/lane_group.gds \
    HANDOFF_TOP_GDS=build/canceller_$(HANDOFF_GRADE_NAME)/final/canceller.gds \
    HANDOFF_PARTITION_ABSTRACT=build/lane_group_$(HANDOFF_GRADE_NAME)/views/lane_group.lef \
    FLAT=build/flat_timing_$(HANDOFF_GRADE_NAME) HANDOFF_BUDGET_CONFIG=signoff/lane_group_$(HANDOFF_GRADE_NAME).toml \
    HANDOFF_FIRST_BUDGET_FILES="$(HANDOFF_GRADE_BUDGET_FILES)" HANDOFF_REVISED_BUDGET_FILES="$(HANDOFF_GRADE_BUDGET_FILES)" \
    HANDOFF_FIRST_COMMIT=$(HANDOFF_GRADE_FIRST_COMMIT) HANDOFF_REVISED_COMMIT=$(HANDOFF_GRADE_REVISION_COMMIT) \
    HANDOFF_FIRST_FLAT=$(HANDOFF_GRADE_FIRST_FLAT)

.PHONY: handoff-$(HANDOFF_GRADE_NAME) handoff-$(HANDOFF_GRADE_NAME)-sdc-check
handoff-$(HANDOFF_GRADE_NAME):
	$(MAKE) --no-print-directory handoff $(HANDOFF_GRADE_VARS)

# The grade's handed SDCs read with the handed views only, and the check's
# own faults
handoff-$(HANDOFF_GRADE_NAME)-sdc-check:
	$(MAKE) --no-print-directory handoff-sdc-check handoff-sdc-check-negative $(HANDOFF_GRADE_VARS)
