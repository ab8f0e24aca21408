# Hand-off to chip integration
#
# Both levels as hard blocks, every view written from the layout and the
# parasitics that the level's sign-off run judged, with both partition budget
# sets and a manifest. HANDOFF_BUILD names the build folder that holds the
# final layouts, HANDOFF_SIGNOFF_DIR the folder that holds the sign-off out
# folders lane_group/ and canceller/ (or HANDOFF_RUN_lane_group and
# HANDOFF_RUN_canceller each one). The hand-off never rebuilds a layout.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_BUILD ?= build
HANDOFF_SIGNOFF_DIR ?= $(HANDOFF_BUILD)/signoff
HANDOFF_RUN_lane_group ?= $(HANDOFF_SIGNOFF_DIR)/lane_group
HANDOFF_RUN_canceller ?= $(HANDOFF_SIGNOFF_DIR)/canceller
# The top level handed off: its merged GDS and, above, its sign-off out folder
# (HANDOFF_RUN_canceller). A later release points both at another top run of
# the same design; the manifest still checks the GDS against that run's report.
HANDOFF_GDS_lane_group ?= $(HANDOFF_BUILD)/lane_group/final/lane_group.gds
HANDOFF_TOP_GDS ?= $(HANDOFF_BUILD)/canceller/final/canceller.gds
HANDOFF_GDS_canceller = $(HANDOFF_TOP_GDS)
HANDOFF_FLAT ?= $(FLAT)
# Flat sessions side by side, one thread each
HANDOFF_FLAT_JOBS ?= 2

# Speed grade of the constraints: SPEED_GRADE, or where that is empty the
# default of constraints/budgets.tcl. Every session and script that reads the
# project's constraints takes it.
HANDOFF_GRADE ?= $(SPEED_GRADE)
handoff_grade_env = SPEED_GRADE=$(HANDOFF_GRADE)

# The partition's budgets were revised once, in this commit, so its parent
# holds the first set
HANDOFF_REVISION_COMMIT ?= 9307e41d5f837f20dea98acd06946dd103e902eb
HANDOFF_FIRST_COMMIT ?= $(shell git rev-parse $(HANDOFF_REVISION_COMMIT)^)
HANDOFF_FIRST_FLAT ?= runs/excerpts/flat_timing_108.txt

# Files of both budget sets, as paths in the checkout. The first set comes
# from HANDOFF_FIRST_COMMIT, the revised set from HANDOFF_REVISED_COMMIT or,
# where that is empty, from the checkout. The grades' table came after the
# released revision, so only the released revised set holds it.
HANDOFF_BUDGET_CONFIG ?= signoff/lane_group.toml
HANDOFF_BUDGET_SDC := constraints/lane_group_func.sdc constraints/lane_group_shift.sdc
HANDOFF_FIRST_BUDGET_FILES ?= $(HANDOFF_BUDGET_SDC) $(HANDOFF_BUDGET_CONFIG)
HANDOFF_REVISED_BUDGET_FILES ?= $(HANDOFF_BUDGET_SDC) $(HANDOFF_BUDGET_CONFIG) constraints/budgets.tcl
HANDOFF_REVISED_COMMIT ?=

.PHONY: handoff handoff-negative handoff-sdc-check handoff-sdc-check-negative

handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

# Timing model constraints
# The functional constraints without their driving cells, which a timing
# model would count into every arc
$(HANDOFF_WORK)/%_view.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Views of one level at one corner, in a session of their own. Their inputs
# are stamped by path and content, so that a view follows any change of run.
# The run's report is among them, so that no view is taken from a run that
# has not finished.
# $(call handoff_views,LEVEL,CORNER,OUTPUTS,BLOCK_LEFS,BLOCK_LIBS)
define handoff_views
$(eval $(call stamp_rule,$(HANDOFF_WORK)/views_$(1)_$(2).inputs,$(HANDOFF_RUN_$(1))/report.json $(HANDOFF_RUN_$(1))/layout/final.def \
    $(HANDOFF_RUN_$(1))/parasitics/$(2).spef $(HANDOFF_WORK)/$(1)_view.sdc constraints/budgets.tcl scripts/handoff/views.tcl \
    flow/common/libraries.tcl flow/common/parasitics.tcl $(4) $(5)))
$(3) &: $(HANDOFF_WORK)/views_$(1)_$(2).inputs
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) views at $(2)"
	@start=$$$$(date +%s); \
	$(handoff_grade_env) HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) \
	    HANDOFF_DEF=$(HANDOFF_RUN_$(1))/layout/final.def HANDOFF_SPEF=$(HANDOFF_RUN_$(1))/parasitics/$(2).spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_view.sdc HANDOFF_BLOCK_LEFS="$(4)" HANDOFF_BLOCK_LIBS="$(5)" \
	    $(LAYOUT) scripts/handoff/views.tcl > $(HANDOFF_WORK)/logs/views_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/views_$(1)_$(2).log; rm -f $(3); exit 1; }; \
	echo "handoff: $(1) views at $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

HANDOFF_LANE_LEF := $(HANDOFF)/lane_group/lane_group.lef
handoff_lane_lib = $(HANDOFF)/lane_group/lane_group_$(call handoff_lower,$(1)).lib
$(eval $(call handoff_views,lane_group,SS,$(call handoff_lane_lib,SS) $(HANDOFF_LANE_LEF)))
$(eval $(call handoff_views,lane_group,TT,$(call handoff_lane_lib,TT)))
$(eval $(call handoff_views,lane_group,FF,$(call handoff_lane_lib,FF)))

# The top's views take the partition's own hand-off views of the same corner
$(eval $(call handoff_views,canceller,SS,$(HANDOFF)/canceller/canceller_ss.lib $(HANDOFF)/canceller/canceller.lef,$(HANDOFF_LANE_LEF),$(call handoff_lane_lib,SS)))
$(eval $(call handoff_views,canceller,TT,$(HANDOFF)/canceller/canceller_tt.lib,$(HANDOFF_LANE_LEF),$(call handoff_lane_lib,TT)))
$(eval $(call handoff_views,canceller,FF,$(HANDOFF)/canceller/canceller_ff.lib,$(HANDOFF_LANE_LEF),$(call handoff_lane_lib,FF)))

# Stand-alone constraints of each mode
# The helper finds each clock's reference register on the level's sign-off
# layout and parasitics, with every corner loaded at once, and the hand-off
# copy names that register instead of sourcing the helper.
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# $(call handoff_constraints,LEVEL,MODE,BLOCK_LEFS,BLOCK_LIBS)
define handoff_constraints
$(eval $(call stamp_rule,$(HANDOFF_WORK)/references_$(1)_$(2).inputs,$(HANDOFF_RUN_$(1))/report.json $(HANDOFF_RUN_$(1))/layout/final.def \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef) constraints/$(1)_$(2).sdc \
    constraints/budgets.tcl scripts/handoff/references.tcl flow/common/libraries.tcl flow/common/parasitics.tcl $(3) \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(subst CORNER,$(call handoff_lower,$(corner)),$(4)))))
$(HANDOFF_WORK)/references_$(1)_$(2).tsv $(HANDOFF_WORK)/effective_$(1)_$(2).sdc &: $(HANDOFF_WORK)/references_$(1)_$(2).inputs
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) $(2) reference registers"
	@rm -f $(HANDOFF_WORK)/references_$(1)_$(2).tsv
	@$(handoff_grade_env) HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" \
	    HANDOFF_DEF=$(HANDOFF_RUN_$(1))/layout/final.def HANDOFF_SPEF=$(HANDOFF_RUN_$(1))/parasitics/CORNER.spef \
	    HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_BLOCK_LEFS="$(3)" HANDOFF_BLOCK_LIBS="$(4)" \
	    HANDOFF_REFERENCES=$(HANDOFF_WORK)/references_$(1)_$(2).tsv HANDOFF_EFFECTIVE=$(HANDOFF_WORK)/effective_$(1)_$(2).sdc \
	    $(LAYOUT) scripts/handoff/references.tcl > $(HANDOFF_WORK)/logs/references_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/logs/references_$(1)_$(2).log; exit 1; }
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/references_$(1)_$(2).tsv constraints/$(1)_$(2).sdc constraints/budgets.tcl \
        scripts/handoff/standalone_sdc.py scripts/handoff/grade_budgets.py
	@mkdir -p $$(@D)
	python3 scripts/handoff/standalone_sdc.py --design $(1) --mode $(2) --sdc constraints/$(1)_$(2).sdc \
	    --references $(HANDOFF_WORK)/references_$(1)_$(2).tsv --run $(HANDOFF_RUN_$(1)) \
	    --corners $(HANDOFF_SDC_CORNERS) --grade "$(HANDOFF_GRADE)" --out $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,lane_group,$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,canceller,$(mode),$(HANDOFF_LANE_LEF),$(HANDOFF)/lane_group/lane_group_CORNER.lib)))

handoff_views_of = $(HANDOFF)/$(1)/$(1).lef $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

# Hand-off files and their sources, a line each: LEVEL KIND TARGET SOURCE...
# A copy takes its first source. A source @LEVEL/PATH lies in that level's
# sign-off out folder, git:COMMIT:PATH in a commit, handoff:PATH in the
# hand-off itself, and any other path in the checkout or the build.
# Sign-off times SS with the maximum RC and FF with the minimum RC.
define handoff_level_sources
$(1) copy $(1)/$(1).gds $(HANDOFF_GDS_$(1))
$(1) copy $(1)/$(1).v @$(1)/layout/final.v
$(1) copy $(1)/$(1)_max_rc.spef @$(1)/parasitics/SS.spef
$(1) copy $(1)/$(1)_min_rc.spef @$(1)/parasitics/FF.spef
$(1) made $(1)/$(1)_func.sdc constraints/$(1)_func.sdc constraints/budgets.tcl @$(1)/layout/final.def $(foreach corner,$(HANDOFF_SDC_CORNERS),@$(1)/parasitics/$(corner).spef) $(2) $(foreach corner,ss tt ff,$(subst CORNER,$(corner),$(3)))
$(1) made $(1)/$(1)_shift.sdc constraints/$(1)_shift.sdc constraints/budgets.tcl @$(1)/layout/final.def $(foreach corner,$(HANDOFF_SDC_CORNERS),@$(1)/parasitics/$(corner).spef) $(2) $(foreach corner,ss tt ff,$(subst CORNER,$(corner),$(3)))
$(1) made $(1)/$(1).lef @$(1)/layout/final.def @$(1)/parasitics/SS.spef constraints/$(1)_func.sdc constraints/budgets.tcl $(2)
$(1) made $(1)/$(1)_ss.lib @$(1)/layout/final.def @$(1)/parasitics/SS.spef constraints/$(1)_func.sdc constraints/budgets.tcl $(subst CORNER,ss,$(3))
$(1) made $(1)/$(1)_tt.lib @$(1)/layout/final.def @$(1)/parasitics/TT.spef constraints/$(1)_func.sdc constraints/budgets.tcl $(subst CORNER,tt,$(3))
$(1) made $(1)/$(1)_ff.lib @$(1)/layout/final.def @$(1)/parasitics/FF.spef constraints/$(1)_func.sdc constraints/budgets.tcl $(subst CORNER,ff,$(3))
endef

HANDOFF_BLOCK_SOURCES := handoff:lane_group/lane_group.lef
HANDOFF_BLOCK_LIB_SOURCE := handoff:lane_group/lane_group_CORNER.lib

define handoff_newline


endef
handoff_first_source = git:$(HANDOFF_FIRST_COMMIT):$(1)
handoff_revised_source = $(if $(HANDOFF_REVISED_COMMIT),git:$(HANDOFF_REVISED_COMMIT):$(1),$(1))
# $(call handoff_budget_copies,SET,FILES,SOURCE_FUNCTION)
handoff_budget_copies = $(subst $(handoff_newline)$(space),$(handoff_newline),$(foreach file,$(2),lane_group copy \
    budgets/$(1)/$(notdir $(file)) $(call $(3),$(file))$(handoff_newline)))
handoff_budget_set = $(foreach file,$(2),handoff:budgets/$(1)/$(notdir $(file)))

define handoff_budget_sources
$(call handoff_budget_copies,first,$(HANDOFF_FIRST_BUDGET_FILES),handoff_first_source)$(call handoff_budget_copies,revised,$(HANDOFF_REVISED_BUDGET_FILES),handoff_revised_source)lane_group made budgets/budgets.txt $(call handoff_budget_set,first,$(HANDOFF_FIRST_BUDGET_FILES)) $(call handoff_budget_set,revised,$(HANDOFF_REVISED_BUDGET_FILES))
lane_group made budgets/budgets.csv $(call handoff_budget_set,first,$(HANDOFF_FIRST_BUDGET_FILES)) $(call handoff_budget_set,revised,$(HANDOFF_REVISED_BUDGET_FILES))
lane_group copy budgets/flat_timing_first.txt $(HANDOFF_FIRST_FLAT)
both copy budgets/flat_timing_final.txt $(HANDOFF_FLAT)/flat_timing.txt @lane_group/layout/final.v @lane_group/parasitics/SS.spef @lane_group/parasitics/FF.spef @canceller/layout/final.v @canceller/parasitics/SS.spef @canceller/parasitics/FF.spef constraints/canceller_func.sdc constraints/canceller_shift.sdc constraints/lane_group_func.sdc constraints/lane_group_shift.sdc constraints/budgets.tcl $(HANDOFF_BUDGET_CONFIG)
both made README handoff:lane_group/lane_group.lef handoff:canceller/canceller.lef @lane_group/parasitics/SS.spef @lane_group/parasitics/FF.spef @canceller/parasitics/SS.spef @canceller/parasitics/FF.spef
endef

# Copies a sources file's copies into the hand-off, each only when it differs
# $(call handoff_copy,SOURCES_FILE)
define handoff_copy
	@while read -r level kind target source rest; do \
	    [ "$$kind" = copy ] || continue; \
	    mkdir -p $(HANDOFF)/$$(dirname $$target); \
	    case $$source in \
	        git:*) commit=$${source#git:}; git show "$${commit%%:*}:$${commit#*:}" > $(HANDOFF)/$$target || exit 1 ;; \
	        @lane_group/*) source=$(HANDOFF_RUN_lane_group)/$${source#@lane_group/} ;; \
	        @canceller/*) source=$(HANDOFF_RUN_canceller)/$${source#@canceller/} ;; \
	    esac; \
	    [ "$${source#git:}" = "$$source" ] || continue; \
	    [ -f "$$source" ] || { echo "handoff: $$source is missing, for $$target"; exit 1; }; \
	    cmp -s $$source $(HANDOFF)/$$target || cp $$source $(HANDOFF)/$$target || exit 1; \
	done < $(1)
endef

# Layouts, netlists, parasitics and constraints of each level
$(HANDOFF_WORK)/sources_lane_group.txt $(HANDOFF_WORK)/sources_canceller.txt $(HANDOFF_WORK)/sources_budgets.txt &: FORCE
	$(shell mkdir -p $(HANDOFF_WORK))
	$(file >$(HANDOFF_WORK)/sources_lane_group.txt,$(call handoff_level_sources,lane_group))
	$(file >$(HANDOFF_WORK)/sources_canceller.txt,$(call handoff_level_sources,canceller,$(HANDOFF_BLOCK_SOURCES),$(HANDOFF_BLOCK_LIB_SOURCE)))
	$(file >$(HANDOFF_WORK)/sources_budgets.txt,$(handoff_budget_sources))

$(HANDOFF_WORK)/files_%.done: $(HANDOFF_WORK)/sources_%.txt FORCE
	$(call handoff_copy,$<)
	@touch $@

# Final flat timing of both sign-off runs together
# A miss on slack or budgets does not stop the hand-off: the report goes in as
# it stands, and its result line into the manifest. A session that did not
# finish stops it.
HANDOFF_FLAT_RESULTS = $(foreach session,$(FLAT_SESSIONS),$(HANDOFF_FLAT)/$(session).timing $(HANDOFF_FLAT)/alone_$(session).timing)
$(eval $(call stamp_rule,$(HANDOFF_WORK)/flat.inputs,$(foreach level,lane_group canceller,$(HANDOFF_RUN_$(level))/layout/final.v \
    $(HANDOFF_RUN_$(level))/parasitics/SS.spef $(HANDOFF_RUN_$(level))/parasitics/FF.spef) \
    constraints/canceller_func.sdc constraints/canceller_shift.sdc constraints/lane_group_func.sdc \
    constraints/lane_group_shift.sdc constraints/budgets.tcl $(HANDOFF_BUDGET_CONFIG) scripts/flat_timing.tcl scripts/flat_report.py))
$(HANDOFF_WORK)/flat.done: $(HANDOFF_WORK)/flat.inputs
	@mkdir -p $(@D)
	@rm -f $(HANDOFF_FLAT)/flat_timing.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT=$(HANDOFF_FLAT) \
	    FLAT_TOP_RUN=$(HANDOFF_RUN_canceller) FLAT_PARTITION_RUN=$(HANDOFF_RUN_lane_group) \
	    FLAT_BUDGETS=$(HANDOFF_BUDGET_CONFIG) FLAT_JOBS=$(HANDOFF_FLAT_JOBS) THREADS=1 $(handoff_grade_env) \
	    || echo "handoff: flat timing did not meet, and its report goes into the hand-off as it stands"
	@for result in $(HANDOFF_FLAT_RESULTS); do \
	    [ -f $$result ] || { echo "handoff: flat timing session $$result did not finish"; exit 1; }; \
	done
	@grep '^result:' $(HANDOFF_FLAT)/flat_timing.txt || { echo "handoff: the flat timing report has no result"; exit 1; }
	@touch $@

# Both budget sets, their table and the flat timing before and after the revision
# An SDC of a set that takes its figures from the grades' table reads the
# set's own copy of it.
HANDOFF_BUDGET_TABLE_FILES = $(notdir $(HANDOFF_BUDGET_SDC) $(HANDOFF_BUDGET_CONFIG))
$(HANDOFF_WORK)/budgets.done: $(HANDOFF_WORK)/files_budgets.done scripts/handoff/budget_table.py scripts/handoff/grade_budgets.py
	python3 scripts/handoff/budget_table.py --grade "$(HANDOFF_GRADE)" \
	    --first $(foreach file,$(HANDOFF_BUDGET_TABLE_FILES),$(HANDOFF)/budgets/first/$(file)) \
	    --revised $(foreach file,$(HANDOFF_BUDGET_TABLE_FILES),$(HANDOFF)/budgets/revised/$(file)) \
	    --first-label "commit $(HANDOFF_FIRST_COMMIT), before the revision" \
	    --revised-label "commit $$(git rev-parse $(or $(HANDOFF_REVISED_COMMIT),HEAD)), as signed off" \
	    --text $(HANDOFF)/budgets/budgets.txt --csv $(HANDOFF)/budgets/budgets.csv
	@touch $@
$(HANDOFF_WORK)/files_budgets.done: $(HANDOFF_WORK)/flat.done

$(HANDOFF)/README: $(call handoff_views_of,lane_group) $(call handoff_views_of,canceller) $(HANDOFF_WORK)/files_budgets.done \
        scripts/handoff/readme.py scripts/handoff/grade_budgets.py
	python3 scripts/handoff/readme.py --handoff $(HANDOFF) --first-commit $(HANDOFF_FIRST_COMMIT) --grade "$(HANDOFF_GRADE)" \
	    --level lane_group $(HANDOFF_RUN_lane_group) --level canceller $(HANDOFF_RUN_canceller) --out $@

# Manifest
# Written only when both sign-off reports pass and every file that they
# judged, and every source of a hand-off file, is unchanged
# A level signed off under another configuration name (a speed grade's)
# names it in HANDOFF_REPORT_NAME_LEVEL
HANDOFF_REPORT_NAME_lane_group ?= lane_group
HANDOFF_REPORT_NAME_canceller ?= canceller
# The partition abstract that the top was laid out on, as the top's sign-off
# report names it
HANDOFF_PARTITION_ABSTRACT ?= $(HANDOFF_BUILD)/lane_group/views/lane_group.lef
# HANDOFF_SAME_AS ("--same-as MANIFEST PREFIX NAME") makes the manifest
# compare the files under PREFIX with those of another hand-off and name the
# result, and refuses it where one differs
HANDOFF_SAME_AS ?=
HANDOFF_MANIFEST_ARGS = --handoff $(HANDOFF) --build $(HANDOFF_BUILD) --signoff $(HANDOFF_SIGNOFF_DIR) --made $(HANDOFF_FLAT) \
    --report-name lane_group $(HANDOFF_REPORT_NAME_lane_group) --report-name canceller $(HANDOFF_REPORT_NAME_canceller) \
    --partition-abstract $(HANDOFF_PARTITION_ABSTRACT)
$(HANDOFF)/MANIFEST: $(call handoff_views_of,lane_group) $(call handoff_views_of,canceller) $(HANDOFF)/README \
        $(HANDOFF_WORK)/files_lane_group.done $(HANDOFF_WORK)/files_canceller.done $(HANDOFF_WORK)/budgets.done \
        scripts/handoff/manifest.py FORCE
	@rm -f $@
	@cat $(HANDOFF_WORK)/sources_lane_group.txt $(HANDOFF_WORK)/sources_canceller.txt \
	    $(HANDOFF_WORK)/sources_budgets.txt > $(HANDOFF_WORK)/sources.txt
	python3 scripts/handoff/manifest.py $(HANDOFF_MANIFEST_ARGS) --sources $(HANDOFF_WORK)/sources.txt \
	    --level lane_group $(HANDOFF_RUN_lane_group) --level canceller $(HANDOFF_RUN_canceller) $(HANDOFF_SAME_AS) --out $@

handoff: $(HANDOFF)/MANIFEST
	@ls -l $(HANDOFF) $(HANDOFF)/lane_group $(HANDOFF)/canceller $(HANDOFF)/budgets

# The manifest check must fail on a partition run whose report is missing,
# whose verdict is not PASS, or which judged another GDS. The unchanged run
# must pass the same check first, or the faults would prove nothing.
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative
handoff-negative: $(call handoff_views_of,lane_group) $(HANDOFF_WORK)/files_lane_group.done
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	@python3 scripts/handoff/manifest.py $(HANDOFF_MANIFEST_ARGS) --sources $(HANDOFF_WORK)/sources_lane_group.txt \
	    --level lane_group $(HANDOFF_RUN_lane_group) 2> $(HANDOFF_NEGATIVE)/unchanged.log \
	    || { cat $(HANDOFF_NEGATIVE)/unchanged.log; echo "handoff negative: the unchanged partition run fails already"; exit 1; }
	@for fault in missing verdict checksum; do \
	    run=$(HANDOFF_NEGATIVE)/$$fault/lane_group; \
	    mkdir -p $$run; \
	    ln -s $$(realpath $(HANDOFF_RUN_lane_group)/layout) $$run/layout; \
	    ln -s $$(realpath $(HANDOFF_RUN_lane_group)/parasitics) $$run/parasitics; \
	    case $$fault in \
	        verdict) python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["verdict"] = "OPEN"; json.dump(r, open(sys.argv[2], "w"))' \
	            $(HANDOFF_RUN_lane_group)/report.json $$run/report.json; \
	            expected="sign-off verdict is OPEN, not PASS" ;; \
	        checksum) python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["inputs"][sys.argv[3]] = "0" * 64; json.dump(r, open(sys.argv[2], "w"))' \
	            $(HANDOFF_RUN_lane_group)/report.json $$run/report.json $(HANDOFF_GDS_lane_group); \
	            expected="differs from the $(HANDOFF_GDS_lane_group) that sign-off judged" ;; \
	        missing) expected="no sign-off report" ;; \
	    esac; \
	    if python3 scripts/handoff/manifest.py $(HANDOFF_MANIFEST_ARGS) --sources $(HANDOFF_WORK)/sources_lane_group.txt \
	        --level lane_group $$run --out $(HANDOFF_NEGATIVE)/$$fault/MANIFEST 2> $(HANDOFF_NEGATIVE)/$$fault.log; then \
	        echo "handoff negative: a manifest was written with the $$fault fault"; exit 1; \
	    fi; \
	    [ ! -e $(HANDOFF_NEGATIVE)/$$fault/MANIFEST ] || { echo "handoff negative: $$fault left a manifest"; exit 1; }; \
	    grep -F "$$expected" $(HANDOFF_NEGATIVE)/$$fault.log || { echo "handoff negative: $$fault not reported"; cat $(HANDOFF_NEGATIVE)/$$fault.log; exit 1; }; \
	done
	@echo "handoff negative: the manifest check caught every fault"

# Stand-alone constraints, read with the handed views only
# Each level, mode and corner of the flat timing gets a session of its own,
# with the kit's cells and the hand-off's files, as an integrator has them. The
# check fails on any message while the SDC is read, on a port delay of the
# project's constraints that the handed SDC does not give alike, and on a
# boundary that flat timing times and the handed SDC leaves untimed.
HANDOFF_CHECK := $(HANDOFF_WORK)/sdc_check
HANDOFF_CHECK_LEVELS := lane_group canceller
HANDOFF_CHECK_JOBS ?= 2

# $(call handoff_check_session,LEVEL,MODE,CORNER,SDC,OUT_STEM)
define handoff_check_session
	rm -f $(5).check $(5).sdc; \
	CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_HANDOFF=$(HANDOFF) CHECK_SDC=$(4) \
	    CHECK_INSTANCES="$(if $(filter canceller,$(1)),$(FLAT_INSTANCES))" \
	    CHECK_OUT=$(5).check CHECK_EFFECTIVE=$(5).sdc \
	    $(LAYOUT) scripts/handoff/sdc_check.tcl > $(5).log 2>&1 \
	    || echo "handoff sdc check: the $(1) $(2) $(3) session failed, see $(5).log"
endef

HANDOFF_CHECK_INPUTS = $(call handoff_views_of,lane_group) $(call handoff_views_of,canceller) \
    $(HANDOFF_WORK)/files_lane_group.done $(HANDOFF_WORK)/files_canceller.done $(HANDOFF_WORK)/flat.done

# $(call handoff_check_rule,LEVEL,SESSION)
define handoff_check_rule
$(HANDOFF_CHECK)/$(1)_$(2).check: $(HANDOFF_CHECK_INPUTS) scripts/handoff/sdc_check.tcl FORCE
	@mkdir -p $(HANDOFF_CHECK)
	@$$(call handoff_check_session,$(1),$(call flat_mode,$(2)),$(call flat_corner,$(2)),$(HANDOFF)/$(1)/$(1)_$(call flat_mode,$(2)).sdc,$(HANDOFF_CHECK)/$(1)_$(2))
endef

HANDOFF_CHECK_RESULTS := $(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach session,$(FLAT_SESSIONS),$(HANDOFF_CHECK)/$(level)_$(session).check))
$(HANDOFF_CHECK_RESULTS): THREADS = 1
$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach session,$(FLAT_SESSIONS),$(eval $(call handoff_check_rule,$(level),$(session)))))

HANDOFF_CHECK_ARGS = --project $(HANDOFF_WORK) --flat $(HANDOFF_FLAT) --instances $(FLAT_INSTANCES)
handoff-sdc-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(HANDOFF_CHECK_JOBS) $(HANDOFF_CHECK_RESULTS); \
	python3 scripts/handoff/sdc_check.py --dir $(HANDOFF_CHECK) $(HANDOFF_CHECK_ARGS) --grade "$(HANDOFF_GRADE)" --levels $(HANDOFF_CHECK_LEVELS) \
	    --sessions $(FLAT_SESSIONS) --table $(HANDOFF_CHECK)/differences.txt

# The check must fail on a handed SDC whose reference register does not exist
# and on one that lost a port delay. The top's functional SDC at SS serves for
# both, and the unchanged file must pass the same session first.
HANDOFF_CHECK_NEGATIVE := $(HANDOFF_CHECK)/negative
handoff-sdc-check-negative: THREADS = 1
handoff-sdc-check-negative: $(HANDOFF)/canceller/canceller_func.sdc $(HANDOFF_WORK)/effective_canceller_func.sdc $(HANDOFF_WORK)/flat.done
	@rm -rf $(HANDOFF_CHECK_NEGATIVE) && mkdir -p $(HANDOFF_CHECK_NEGATIVE)/unchanged $(HANDOFF_CHECK_NEGATIVE)/pin $(HANDOFF_CHECK_NEGATIVE)/delay
	@grep -q -- '-reference_pin \[get_pins {' $< || { echo "handoff sdc negative: no reference pin to break"; exit 1; }
	@grep -q '^set_output_delay .* -max 330 \[get_ports {afe_tx_symbol\[\*\]}\]$$' $< || { echo "handoff sdc negative: no AFE output delay to drop"; exit 1; }
	@cp $< $(HANDOFF_CHECK_NEGATIVE)/unchanged/canceller_func.sdc
	@sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing_/' $< > $(HANDOFF_CHECK_NEGATIVE)/pin/canceller_func.sdc
	@grep -v '^set_output_delay .* -max 330 \[get_ports {afe_tx_symbol\[\*\]}\]$$' $< > $(HANDOFF_CHECK_NEGATIVE)/delay/canceller_func.sdc
	@for fault in unchanged pin delay; do \
	    folder=$(HANDOFF_CHECK_NEGATIVE)/$$fault; \
	    $(call handoff_check_session,canceller,func,SS,$$folder/canceller_func.sdc,$$folder/canceller_func_SS); \
	    python3 scripts/handoff/sdc_check.py --dir $$folder $(HANDOFF_CHECK_ARGS) --grade "$(HANDOFF_GRADE)" --levels canceller --sessions func_SS \
	        > $$folder/report.txt 2>&1; \
	    echo $$? > $$folder/status; \
	done
	@[ "$$(cat $(HANDOFF_CHECK_NEGATIVE)/unchanged/status)" = 0 ] \
	    || { tail -n 5 $(HANDOFF_CHECK_NEGATIVE)/unchanged/report.txt; echo "handoff sdc negative: the unchanged SDC fails already"; exit 1; }
	@[ "$$(cat $(HANDOFF_CHECK_NEGATIVE)/pin/status)" != 0 ] && grep -F "not found" $(HANDOFF_CHECK_NEGATIVE)/pin/report.txt \
	    || { echo "handoff sdc negative: the missing reference pin was not caught"; exit 1; }
	@[ "$$(cat $(HANDOFF_CHECK_NEGATIVE)/delay/status)" != 0 ] && grep -F "not in the handed one" $(HANDOFF_CHECK_NEGATIVE)/delay/report.txt \
	    || { echo "handoff sdc negative: the dropped output delay was not caught"; exit 1; }
	@echo "handoff sdc negative: the check caught both faults"
