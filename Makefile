# jtp build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk

NETLIST ?= $(SYNTH_DIR)/jtp.v
SDC ?= constraints/jtp_func.sdc
SHIFT_SDC ?= constraints/jtp_shift.sdc
FLOORPLAN_DIR ?= build/floorplan
PLACE_DIR ?= build/place
CTS_DIR ?= build/cts
ROUTE_DIR ?= build/route
ECO_DIR ?= build/eco
FINAL_DIR ?= build/final
LIBERTY_DIR ?= $(CTS_DIR)/liberty
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
IMAGEMAGICK ?= convert
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
export NETLIST SDC SHIFT_SDC FLOORPLAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR ECO_DIR FINAL_DIR LIBERTY_DIR

TECH_FILES := $(TECH_DIR)/tech.tcl $(TECH_DIR)/tracks.tcl flow/layer_rc.tcl
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl $(TECH_FILES) $(NETLIST) $(SDC)
PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/settings.tcl $(TECH_FILES) $(SDC) $(FLOORPLAN_DIR)/jtp.odb
PICTURE_INPUTS := flow/picture.tcl flow/settings.tcl $(FINAL_DIR)/jtp.def
STAGE_FILES := flow/corners.tcl flow/settings.tcl tools/tools.mk $(TECH_FILES) $(SDC) $(SHIFT_SDC)
CTS_INPUTS := flow/cts.tcl $(STAGE_FILES) $(PLACE_DIR)/jtp_placed.odb
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(STAGE_FILES) $(CTS_DIR)/jtp_cts.odb
ROUTE_INPUTS := flow/route.tcl $(STAGE_FILES) $(ROUTE_DIR)/jtp_global.odb
ECO_INPUTS := flow/eco.tcl $(STAGE_FILES) $(ROUTE_DIR)/jtp_routed.odb
FINAL_INPUTS := flow/final.tcl $(STAGE_FILES) $(ECO_DIR)/jtp_eco.odb
GDS_INPUTS := flow/gds.py $(FINAL_DIR)/jtp.def
FLOORPLAN_OUTPUTS := $(addprefix $(FLOORPLAN_DIR)/,jtp.odb jtp.def jtp.v)
PLACE_OUTPUTS := $(addprefix $(PLACE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt)
CTS_OUTPUTS := $(addprefix $(CTS_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v jtp_cts.sdc)
GLOBAL_ROUTE_OUTPUTS := $(addprefix $(ROUTE_DIR)/,jtp_global.odb jtp_global.def)
ROUTE_OUTPUTS := $(addprefix $(ROUTE_DIR)/,jtp_routed.odb jtp_routed.def)
ECO_OUTPUTS := $(ECO_DIR)/jtp_eco.odb
FINAL_OUTPUTS := $(addprefix $(FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef jtp_slow.spef jtp_fast.spef)

.PHONY: floorplan place picture check-floorplan check-floorplan-bad early ci cts global-route route final gds \
	eco final-picture signoff FORCE

# Content stamps
# A stamp is rewritten only when the hash of its stage's inputs changes, so a stage reruns on new content and not on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stamp: $@ changed"; fi
endef

$(FLOORPLAN_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(FLOORPLAN_INPUTS)) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(PLACE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(PLACE_INPUTS)) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FINAL_DIR)/picture.sha256: $(PICTURE_INPUTS) FORCE
	$(call stamp,$(PICTURE_INPUTS))

$(CTS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(CTS_INPUTS)) FORCE
	$(call stamp,$(CTS_INPUTS))

$(ROUTE_DIR)/global_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(GLOBAL_ROUTE_INPUTS)) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS))

$(ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ROUTE_INPUTS)) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO_INPUTS)) FORCE
	$(call stamp,$(ECO_INPUTS))

$(FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(FINAL_INPUTS)) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FINAL_DIR)/gds_inputs.sha256: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS))

# Floorplan, scan swap and power grid
$(FLOORPLAN_OUTPUTS) &: $(FLOORPLAN_DIR)/inputs.sha256
	rm -f $(FLOORPLAN_OUTPUTS)
	$(PNR) $(PNR_FLAGS) -exit flow/floorplan.tcl 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log || { rm -f $(FLOORPLAN_OUTPUTS); exit 1; }

floorplan: $(FLOORPLAN_DIR)/jtp.odb

# Placement, chain stitching and repair
$(PLACE_OUTPUTS) &: $(PLACE_DIR)/inputs.sha256
	rm -f $(PLACE_OUTPUTS)
	$(PNR) $(PNR_FLAGS) -exit flow/place.tcl 2>&1 | tee $(PLACE_DIR)/place.log || { rm -f $(PLACE_OUTPUTS); exit 1; }

place: $(PLACE_DIR)/jtp_placed.def

# Run one layout stage: $(call layout_stage,SCRIPT,LOG,OUTPUTS)
define layout_stage
	rm -f $(3)
	$(PNR) $(PNR_FLAGS) -exit $(1) 2>&1 | tee $(2) || { rm -f $(3); exit 1; }
endef

# Clock tree and repair at both corners
$(CTS_OUTPUTS) &: $(CTS_DIR)/inputs.sha256
	$(call layout_stage,flow/cts.tcl,$(CTS_DIR)/cts.log,$(CTS_OUTPUTS))

cts: $(CTS_DIR)/jtp_cts.odb

# Global routing, repair and antenna diodes
# The stage fails when the routes overflow or timing is too far off for detailed routing, and keeps its log and reports.
$(GLOBAL_ROUTE_OUTPUTS) &: $(ROUTE_DIR)/global_inputs.sha256
	$(call layout_stage,flow/global_route.tcl,$(ROUTE_DIR)/global_route.log,$(GLOBAL_ROUTE_OUTPUTS))

global-route: $(ROUTE_DIR)/jtp_global.odb

# Fill and detailed routing
$(ROUTE_OUTPUTS) &: $(ROUTE_DIR)/inputs.sha256
	$(call layout_stage,flow/route.tcl,$(ROUTE_DIR)/route.log,$(ROUTE_OUTPUTS))

route: $(ROUTE_DIR)/jtp_routed.odb

# Repair on extracted wires and re-route
# The stage changes nothing on a clean layout, and fails when a violation remains.
$(ECO_OUTPUTS) &: $(ECO_DIR)/inputs.sha256
	$(call layout_stage,flow/eco.tcl,$(ECO_DIR)/eco.log,$(ECO_OUTPUTS))
	ECO_CHECK=1 $(PNR) $(PNR_FLAGS) -exit flow/eco.tcl 2>&1 | tee $(ECO_DIR)/eco_check.log || { rm -f $(ECO_OUTPUTS); exit 1; }

eco: $(ECO_DIR)/jtp_eco.odb

# Checks, final views, extraction and timing
$(FINAL_OUTPUTS) &: $(FINAL_DIR)/inputs.sha256
	$(call layout_stage,flow/final.tcl,$(FINAL_DIR)/final.log,$(FINAL_OUTPUTS))

final: $(FINAL_DIR)/jtp.def

# Merged GDS
$(FINAL_DIR)/jtp.gds: $(FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(FINAL_DIR)/jtp.def $@ 2>&1 | tee $(FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

gds: $(FINAL_DIR)/jtp.gds

# Picture of the routed block
final-picture: $(FINAL_DIR)/jtp.def
	PICTURE_DEF=$(FINAL_DIR)/jtp.def PICTURE=$(FINAL_DIR)/jtp.png QT_QPA_PLATFORM=offscreen \
		$(VIEWER) -exit flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	test -s $(FINAL_DIR)/jtp.png

# Picture for the README
# Cut the picture to eight colours, which keeps it near 50 kB.
doc/layout.png: $(FINAL_DIR)/picture.sha256
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	$(IMAGEMAGICK) $@ -colors 8 $@
	test -s $@

picture: doc/layout.png

# Floorplan and scan targets
FLOORPLAN_PLACED ?= $(PLACE_DIR)/jtp_placed.def
FLOORPLAN_CHAINS ?= $(PLACE_DIR)/chains.txt

check-floorplan: $(PLACE_OUTPUTS) $(FLOORPLAN_DIR)/jtp.def $(FLOORPLAN_PLACED) $(FLOORPLAN_CHAINS)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(FLOORPLAN_PLACED) \
		--chains $(FLOORPLAN_CHAINS) --tech $(TECH_DIR)/tech.tcl $(FLOORPLAN_SPARE_FLAGS)

# The check must fail on a placement with one macro flipped, and on one with an estimate pin out of its channel.
check-floorplan-bad: $(PLACE_OUTPUTS) $(FLOORPLAN_DIR)/jtp.def
	mkdir -p $(PLACE_DIR)/check_floorplan_bad
	python3 tests/cases/check_floorplan_bad/flip_macro.py $(PLACE_DIR)/jtp_placed.def $(PLACE_DIR)/check_floorplan_bad/jtp_placed.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(PLACE_DIR)/check_floorplan_bad/jtp_placed.def \
		--chains $(PLACE_DIR)/chains.txt --tech $(TECH_DIR)/tech.tcl | tee $(PLACE_DIR)/check_floorplan_bad/check.log
	diff <(grep '^FAIL' $(PLACE_DIR)/check_floorplan_bad/check.log | cut -d: -f1) tests/cases/check_floorplan_bad/expected.txt
	python3 tests/cases/check_floorplan_bad/move_pin.py $(PLACE_DIR)/jtp_placed.def $(PLACE_DIR)/check_floorplan_bad/move_pin.def
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(PLACE_DIR)/check_floorplan_bad/move_pin.def \
		--chains $(PLACE_DIR)/chains.txt --tech $(TECH_DIR)/tech.tcl | tee $(PLACE_DIR)/check_floorplan_bad/move_pin.log
	diff <(grep '^FAIL' $(PLACE_DIR)/check_floorplan_bad/move_pin.log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_move_pin.txt

# Constraints and taps on the placed design
early: $(PLACE_DIR)/jtp_placed.def
	$(SIGNOFF) run signoff/jtp.toml --early $(PLACE_DIR)/jtp_placed.def

# Continuous integration
# Release 2.2 is the only release that changes. Its lock, design, testbench, coverage and mutant checks run in the
# background beside its placement. The new tests must fail on release 2.1's RTL, and the resets run must pass with the
# crossing watcher. Releases 1.0 to 2.1 are built and signed off at commit 92dbf48, and their stages stay out of CI.
CI_JOBS := bugfix

ci:
	$(MAKE) bugfix-sources
	rm -f $(foreach job,$(CI_JOBS),build/signoff_ci_$(job).status)
	{ $(SIGNOFF) run signoff/jtp_bugfix.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff_ci_bugfix > build/signoff_ci_bugfix.log 2>&1; \
		echo $$? > build/signoff_ci_bugfix.status; } &
	$(SIGNOFF) validate signoff/jtp_bugfix.toml
	$(MAKE) bugfix-tests-unmended
	$(MAKE) bugfix-crossing-watch
	$(MAKE) bugfix-spares
	$(MAKE) bugfix-floorplan-ci
	$(MAKE) bugfix-equivalence-placed
	$(SIGNOFF) run signoff/jtp_bugfix.toml --early $(BUGFIX_SPARE_DIR)/jtp_placed.def
	@status=0; for job in $(CI_JOBS); do \
		while [ ! -s build/signoff_ci_$$job.status ]; do sleep 10; done; \
		echo "ci: $$job:"; cat build/signoff_ci_$$job.log; \
		test "$$(cat build/signoff_ci_$$job.status)" = 0 || { echo "ci: FAIL: $$job"; status=1; }; \
	done; exit $$status

# Whole sign-off from the sources
# Build release 2.2 and, as the abstract that it must keep, release 2.1's layout, write release 2.2's views, start its
# sign-off in the background, and run the project's own checks on the layout meanwhile. Then wait for the sign-off and
# take the steps that read its extraction. Every step runs even if another fails.
# Keep the sign-off command off the lines that hold $(MAKE), since make -n runs those lines.
SIGNOFF_STEPS := bugfix_views bugfix_checks bugfix_tests_unmended bugfix_crossing_watch bugfix_signoff bugfix_equivalence bugfix_correlation \
	bugfix_gate_enables
SIGNOFF_THREADS ?= 8

signoff:
	rm -f $(addprefix $(BUGFIX_DIR)/,$(addsuffix .status,$(SIGNOFF_STEPS)))
	$(MAKE) -j 2 --no-print-directory low-power-final bugfix
	$(MAKE) --no-print-directory bugfix-views; echo $$? > $(BUGFIX_DIR)/bugfix_views.status
	{ $(SIGNOFF) run signoff/jtp_bugfix.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUGFIX_DIR)/bugfix_signoff.log 2>&1; \
		echo $$? > $(BUGFIX_DIR)/bugfix_signoff.status; } &
	$(MAKE) -k --no-print-directory bugfix-checks bugfix-checks-bad; echo $$? > $(BUGFIX_DIR)/bugfix_checks.status
	$(MAKE) --no-print-directory bugfix-tests-unmended; echo $$? > $(BUGFIX_DIR)/bugfix_tests_unmended.status
	$(MAKE) --no-print-directory bugfix-crossing-watch; echo $$? > $(BUGFIX_DIR)/bugfix_crossing_watch.status
	@while [ ! -s $(BUGFIX_DIR)/bugfix_signoff.status ]; do sleep 20; done; tail -n 40 $(BUGFIX_DIR)/bugfix_signoff.log
	$(MAKE) --no-print-directory bugfix-equivalence; echo $$? > $(BUGFIX_DIR)/bugfix_equivalence.status
	$(MAKE) --no-print-directory bugfix-correlation; echo $$? > $(BUGFIX_DIR)/bugfix_correlation.status
	$(MAKE) --no-print-directory bugfix-gate-enables; echo $$? > $(BUGFIX_DIR)/bugfix_gate_enables.status
	@for step in $(SIGNOFF_STEPS); do echo "$$step exit $$(cat $(BUGFIX_DIR)/$$step.status)"; done
	@for step in $(SIGNOFF_STEPS); do test "$$(cat $(BUGFIX_DIR)/$$step.status 2>/dev/null)" = 0 || exit 1; done

FORCE:

# Layer RC fit and estimate correlation
# Both read a routed layout and the sign-off's extraction of it, so run sign-off on that layout first.
RC_DIR ?= build/rc
RC_RUN ?= the routed layout in $(FINAL_DIR)
RC_TABLE ?= flow/layer_rc.tcl
RC_GLOBAL_DB ?= $(ROUTE_DIR)/jtp_global.odb
RC_ROUTED_DB ?= $(FINAL_DIR)/jtp.odb
RC_ROUTED_DEF ?= $(FINAL_DIR)/jtp.def
RC_SLOW_SPEF ?= build/signoff/jtp/parasitics/slow_1p08V_125C.spef
RC_FAST_SPEF ?= build/signoff/jtp/parasitics/fast_1p32V_m40C.spef
RC_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# A level with margins of its own runs the slack script through the level's stage runner
RC_SLACK_SCRIPT ?= scripts/slack_correlation.tcl
RC_SLACK_ENV ?=

.PHONY: rc-fit correlation correlation-bad cap-spread net-detours

rc-fit:
	mkdir -p $(RC_DIR)/fit
	FIT_DATABASE=$(RC_ROUTED_DB) FIT_PLACEMENT_SPEF=$(RC_DIR)/fit/placement_unit.spef \
		$(PNR) $(PNR_FLAGS) -exit scripts/fit_layer_rc.tcl 2>&1 | tee $(RC_DIR)/fit/placement.log
	python3 scripts/fit_layer_rc.py --def $(RC_ROUTED_DEF) --spef $(RC_SLOW_SPEF) \
		--placement-spef $(RC_DIR)/fit/placement_unit.spef --lef $(RC_TECH_LEF) --run "$(RC_RUN)" \
		--out $(RC_TABLE) --report $(RC_DIR)/fit/fit.txt

# Run both figures, each even if the other misses, and report every stage's optimism against its margin.
correlation:
	mkdir -p $(RC_DIR)/correlation
	RC_DATABASE=$(RC_GLOBAL_DB) RC_LAYER_RC=$(RC_TABLE) RC_ESTIMATE_SPEF=$(RC_DIR)/correlation/estimate.spef \
		RC_PIN_CAPS=$(RC_DIR)/correlation/pin_caps.txt \
		$(PNR) $(PNR_FLAGS) -exit scripts/rc_correlation.tcl 2>&1 | tee $(RC_DIR)/correlation/estimate.log
	SLACK_DATABASE=$(RC_ROUTED_DB) SLACK_SLOW_SPEF=$(RC_SLOW_SPEF) SLACK_FAST_SPEF=$(RC_FAST_SPEF) \
		SLACK_OUTPUT=$(RC_DIR)/correlation/extracted.tsv \
		$(RC_SLACK_ENV) $(PNR) $(PNR_FLAGS) -exit $(RC_SLACK_SCRIPT) 2>&1 | tee $(RC_DIR)/correlation/extracted.log
	for stage in place cts route; do \
		SLACK_DATABASE=$(RC_GLOBAL_DB) SLACK_STAGE=$$stage SLACK_LAYER_RC=$(RC_TABLE) \
			SLACK_OUTPUT=$(RC_DIR)/correlation/$$stage.tsv \
			$(RC_SLACK_ENV) $(PNR) $(PNR_FLAGS) -exit $(RC_SLACK_SCRIPT) 2>&1 | tee $(RC_DIR)/correlation/$$stage.log || exit 1; \
	done
	@status=0; \
	for stage in place cts; do \
		python3 scripts/slack_correlation.py --estimate $(RC_DIR)/correlation/$$stage.tsv \
			--extracted $(RC_DIR)/correlation/extracted.tsv --worst 0 | grep 'optimism\|endpoints below'; \
	done; \
	python3 scripts/rc_correlation.py --def $(RC_ROUTED_DEF) --estimate $(RC_DIR)/correlation/estimate.spef \
		--extracted $(RC_SLOW_SPEF) --pin-caps $(RC_DIR)/correlation/pin_caps.txt | tee $(RC_DIR)/correlation/rc.txt \
		|| status=1; \
	python3 scripts/slack_correlation.py --estimate $(RC_DIR)/correlation/route.tsv \
		--extracted $(RC_DIR)/correlation/extracted.tsv | tee $(RC_DIR)/correlation/slack.txt || status=1; \
	exit $$status

# Each check must fail on its bad inputs.
correlation-bad:
	mkdir -p $(RC_DIR)/bad
	python3 tests/cases/rc_correlation_bad/make_cases.py $(RC_DIR)/bad/rc
	! python3 scripts/rc_correlation.py --def $(RC_DIR)/bad/rc/layout.def --estimate $(RC_DIR)/bad/rc/estimate.spef \
		--extracted $(RC_DIR)/bad/rc/extracted.spef | tee $(RC_DIR)/bad/rc_miss.log
	grep -q 'within 10% of extracted wire capacitance, target at least 90%: MISS' $(RC_DIR)/bad/rc_miss.log
	! python3 scripts/rc_correlation.py --def $(RC_DIR)/bad/rc/layout.def --estimate $(RC_DIR)/bad/rc/estimate.spef \
		--extracted $(RC_DIR)/bad/rc/truncated.spef | tee $(RC_DIR)/bad/rc_unreadable.log
	grep -q 'rc_correlation: FAIL: ' $(RC_DIR)/bad/rc_unreadable.log
	python3 tests/cases/slack_correlation_bad/make_cases.py $(RC_DIR)/bad/slack
	! python3 scripts/slack_correlation.py --estimate $(RC_DIR)/bad/slack/route.tsv \
		--extracted $(RC_DIR)/bad/slack/extracted.tsv | tee $(RC_DIR)/bad/slack_miss.log
	grep -q '^slack_correlation: 1 of 200 endpoints below .*: MISS$$' $(RC_DIR)/bad/slack_miss.log
	! python3 scripts/slack_correlation.py --estimate $(RC_DIR)/bad/slack/route.tsv \
		--extracted $(RC_DIR)/bad/slack/garbled.tsv | tee $(RC_DIR)/bad/slack_unreadable.log
	grep -q 'slack_correlation: FAIL: ' $(RC_DIR)/bad/slack_unreadable.log

# Spread of the extracted capacitance, and how much of it the routed layout itself explains (a study, not a check)
cap-spread:
	mkdir -p $(RC_DIR)/spread
	python3 scripts/cap_spread.py --def $(RC_ROUTED_DEF) --spef $(RC_SLOW_SPEF) | tee $(RC_DIR)/spread/spread.txt

# Nets routed far beyond their half-perimeter, such as round an SRAM (a study, not a check)
net-detours:
	mkdir -p $(RC_DIR)
	python3 scripts/net_detours.py --def $(RC_ROUTED_DEF) | tee $(RC_DIR)/detours.txt

# Timing-repair cells of the final layout by stage, endpoint class and binding hold check (a study, not a check)
# The stages are name=database pairs in flow order, and the last one is the layout that is timed.
REPAIR_DIR ?= $(RC_DIR)/repair
REPAIR_STAGES ?= place=$(PLACE_DIR)/jtp_placed.odb cts=$(CTS_DIR)/jtp_cts.odb global=$(ROUTE_DIR)/jtp_global.odb \
	routed=$(ROUTE_DIR)/jtp_routed.odb eco=$(ECO_DIR)/jtp_eco.odb final=$(FINAL_DIR)/jtp.odb
REPAIR_SPEF ?= $(FINAL_DIR)/jtp.spef

.PHONY: repair-cells
repair-cells:
	mkdir -p $(REPAIR_DIR)
	REPAIR_STAGES="$(REPAIR_STAGES)" REPAIR_SPEF=$(REPAIR_SPEF) REPAIR_OUTPUT=$(REPAIR_DIR)/cells.tsv \
		$(PNR) $(PNR_FLAGS) -exit scripts/repair_cells.tcl 2>&1 | tee $(REPAIR_DIR)/cells.log
	python3 scripts/repair_cells.py $(REPAIR_DIR)/cells.tsv --out $(REPAIR_DIR)/summary.rst

# Hand-off views
# Each corner's timing view is written in a run of its own.
VIEWS_DIR ?= $(FINAL_DIR)/views
VIEW_CORNERS := slow typ fast
COMMITTED_VIEWS := jtp.lef $(foreach corner,$(VIEW_CORNERS),jtp_$(corner).lib)
export VIEWS_DIR

.PHONY: views views-commit
views: $(FINAL_DIR)/jtp.gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

# Copy the LEF and Liberty views to views/ for the commit
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

# ---------------------------------------------------------------------------
# Release 1.1: the slot gain register, added by functional ECO on the routed layout of release 1.0
# ---------------------------------------------------------------------------

include eco/eco1.mk
include tools/eco1.mk
include tools/eco2.mk

ECO1_ROUTE_DIR ?= $(ECO1_DIR)/route
ECO1_ECO_DIR ?= $(ECO1_DIR)/eco
ECO1_FINAL_DIR ?= $(ECO1_DIR)/final
ECO1_CHECKS_DIR ?= $(ECO1_DIR)/checks
ECO1_EDIT_INPUTS := flow/eco1.tcl flow/eco1_edit.tcl $(STAGE_FILES) $(FINAL_DIR)/jtp.odb $(PLACE_DIR)/chains.txt \
	$(ECO1_SYNTH_DIR)/jtp.v
ECO1_EDIT_OUTPUTS := $(addprefix $(ECO1_ROUTE_DIR)/,jtp_routed.odb jtp_routed.def chains.txt)
ECO1_ECO_INPUTS := flow/eco.tcl $(STAGE_FILES) $(ECO1_ROUTE_DIR)/jtp_routed.odb
ECO1_FINAL_INPUTS := flow/final.tcl $(STAGE_FILES) $(ECO1_ECO_DIR)/jtp_eco.odb
ECO1_FINAL_OUTPUTS := $(addprefix $(ECO1_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef jtp_slow.spef \
	jtp_fast.spef)
ECO1_GDS_INPUTS := flow/gds.py $(ECO1_FINAL_DIR)/jtp.def

.PHONY: eco1 eco1-gds eco1-views eco1-views-commit eco1-checks eco1-correlation eco1-picture

$(ECO1_ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO1_EDIT_INPUTS)) FORCE
	$(call stamp,$(ECO1_EDIT_INPUTS))

$(ECO1_ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO1_ECO_INPUTS)) FORCE
	$(call stamp,$(ECO1_ECO_INPUTS))

$(ECO1_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO1_FINAL_INPUTS)) FORCE
	$(call stamp,$(ECO1_FINAL_INPUTS))

$(ECO1_FINAL_DIR)/gds_inputs.sha256: $(ECO1_GDS_INPUTS) FORCE
	$(call stamp,$(ECO1_GDS_INPUTS))

# Add the new cells on the locked layout, stitch the chains again and route the changed nets
$(ECO1_EDIT_OUTPUTS) &: $(ECO1_ROUTE_DIR)/inputs.sha256
	rm -f $(ECO1_EDIT_OUTPUTS)
	ECO1_START=$(FINAL_DIR)/jtp.odb ECO1_CHAINS=$(PLACE_DIR)/chains.txt ECO1_NETLIST=$(ECO1_SYNTH_DIR)/jtp.v \
		ROUTE_DIR=$(ECO1_ROUTE_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco1.tcl 2>&1 | tee $(ECO1_ROUTE_DIR)/eco1.log \
		|| { rm -f $(ECO1_EDIT_OUTPUTS); exit 1; }

# Repair timing on the extracted result with the flow's routed ECO stage, and check it in a second session
$(ECO1_ECO_DIR)/jtp_eco.odb: $(ECO1_ECO_DIR)/inputs.sha256
	rm -f $@
	ROUTE_DIR=$(ECO1_ROUTE_DIR) ECO_DIR=$(ECO1_ECO_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco.tcl 2>&1 \
		| tee $(ECO1_ECO_DIR)/eco.log || { rm -f $@; exit 1; }
	ECO_CHECK=1 ROUTE_DIR=$(ECO1_ROUTE_DIR) ECO_DIR=$(ECO1_ECO_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco.tcl 2>&1 \
		| tee $(ECO1_ECO_DIR)/eco_check.log || { rm -f $@; exit 1; }

$(ECO1_FINAL_OUTPUTS) &: $(ECO1_FINAL_DIR)/inputs.sha256
	rm -f $(ECO1_FINAL_OUTPUTS)
	ECO_DIR=$(ECO1_ECO_DIR) FINAL_DIR=$(ECO1_FINAL_DIR) $(PNR) $(PNR_FLAGS) -exit flow/final.tcl 2>&1 \
		| tee $(ECO1_FINAL_DIR)/final.log || { rm -f $(ECO1_FINAL_OUTPUTS); exit 1; }

$(ECO1_FINAL_DIR)/jtp.gds: $(ECO1_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(ECO1_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(ECO1_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

eco1: $(ECO1_FINAL_DIR)/jtp.gds

# Hand-off views of release 1.1, each corner in a run of its own
ECO1_VIEWS_DIR ?= $(ECO1_FINAL_DIR)/views
ECO1_COMMITTED_VIEWS_DIR ?= views/release_1.1

eco1-views: $(ECO1_FINAL_DIR)/jtp.gds
	rm -rf $(ECO1_VIEWS_DIR)
	mkdir -p $(ECO1_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(ECO1_FINAL_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) $(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 \
			| tee $(ECO1_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(ECO1_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(ECO1_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

eco1-views-commit: eco1-views
	mkdir -p $(ECO1_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(ECO1_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO1_COMMITTED_VIEWS_DIR)/

# Own checks on the ECO layout, each run even when an earlier one fails
ECO1_SCAN_DIR ?= $(ECO1_DIR)/scan
ECO1_RTL = $(sort $(wildcard $(ECO1_DIR)/src/rtl/*.v))
ECO1_CHECKS = check-xprop check-scan check-gating check-idle-power check-floorplan check-clock-tree
ECO1_CHECK_FLAGS = CHECKS_DIR=$(ECO1_CHECKS_DIR) CHECK_PLACE_DIR=$(ECO1_SCAN_DIR) CHECK_FINAL_DIR=$(ECO1_FINAL_DIR) \
	SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)" \
	GATING_NETLIST=$(ECO1_FINAL_DIR)/jtp.v \
	POWER_NETLIST_IN=$(ECO1_FINAL_DIR)/jtp.v POWER_DEF_IN=$(ECO1_FINAL_DIR)/jtp.def \
	POWER_SPEF_IN=$(ECO1_FINAL_DIR)/jtp.spef CLOCK_CHECK_DIR=$(ECO1_CHECKS_DIR)/clock \
	FLOORPLAN_PLACED=$(ECO1_FINAL_DIR)/jtp.def FLOORPLAN_CHAINS=$(ECO1_ROUTE_DIR)/chains.txt

# The scan check reads the layout netlist beside its chain order
$(ECO1_SCAN_DIR)/jtp_placed.v $(ECO1_SCAN_DIR)/chains.txt &: $(ECO1_FINAL_DIR)/jtp.v $(ECO1_ROUTE_DIR)/chains.txt
	mkdir -p $(ECO1_SCAN_DIR)
	cp $(ECO1_FINAL_DIR)/jtp.v $(ECO1_SCAN_DIR)/jtp_placed.v
	cp $(ECO1_ROUTE_DIR)/chains.txt $(ECO1_SCAN_DIR)/chains.txt

# The four-state check runs once more on the layout netlist, which it reads in place of the synthesized one
ECO1_XPROP_DIR ?= $(ECO1_DIR)/xprop

$(ECO1_XPROP_DIR)/jtp.v: $(ECO1_FINAL_DIR)/jtp.v
	mkdir -p $(ECO1_XPROP_DIR)
	cp $(ECO1_FINAL_DIR)/jtp.v $@

eco1-checks: $(ECO1_FINAL_DIR)/jtp.gds $(ECO1_SCAN_DIR)/jtp_placed.v $(ECO1_SYNTH_DIR)/jtp.v $(ECO1_XPROP_DIR)/jtp.v
	@status=0; results=""; \
	for check in $(ECO1_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(ECO1_CHECK_FLAGS); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(ECO1_CHECK_FLAGS) CHECKS_DIR=$(ECO1_CHECKS_DIR)/layout SYNTH_DIR=$(ECO1_XPROP_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	printf "\nown checks on the release 1.1 layout:\n$$results"; exit $$status

# Picture of the ECO layout with the new cells marked, cut to eight colours
doc/eco1_layout.png: scripts/eco1_picture.py $(ECO1_FINAL_DIR)/jtp.gds $(ECO1_FINAL_DIR)/jtp.def
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(ECO1_FINAL_DIR)/jtp.gds --def $(ECO1_FINAL_DIR)/jtp.def --out $@ \
		'eco1_*' 'u_control.last_gain*' 'u_control.last_exponent*'
	$(IMAGEMAGICK) $@ -colors 8 $@

eco1-picture: doc/eco1_layout.png

# Both correlation figures on the ECO layout
eco1-correlation:
	$(MAKE) --no-print-directory correlation RC_DIR=$(ECO1_DIR)/rc RC_RUN="the release 1.1 layout in $(ECO1_FINAL_DIR)" \
		RC_GLOBAL_DB=$(ECO1_ROUTE_DIR)/jtp_routed.odb RC_ROUTED_DB=$(ECO1_FINAL_DIR)/jtp.odb \
		RC_ROUTED_DEF=$(ECO1_FINAL_DIR)/jtp.def RC_SLOW_SPEF=build/signoff/jtp_eco1/parasitics/slow_1p08V_125C.spef \
		RC_FAST_SPEF=build/signoff/jtp_eco1/parasitics/fast_1p32V_m40C.spef

# ---------------------------------------------------------------------------
# Release 1.2: spare cell groups, added by ECO on the routed layout of release 1.1
# ---------------------------------------------------------------------------

include eco/eco2_checks.mk
include eco/metal_fix.mk

ECO2_DIR ?= build/eco2
ECO2_ROUTE_DIR ?= $(ECO2_DIR)/route
ECO2_ECO_DIR ?= $(ECO2_DIR)/eco
ECO2_FINAL_DIR ?= $(ECO2_DIR)/final
ECO2_CHECKS_DIR ?= $(ECO2_DIR)/checks
ECO2_EDIT_INPUTS := flow/eco2.tcl flow/eco2_spares.tcl $(STAGE_FILES) $(ECO1_FINAL_DIR)/jtp.odb
ECO2_EDIT_OUTPUTS := $(addprefix $(ECO2_ROUTE_DIR)/,jtp_routed.odb jtp_routed.def)
ECO2_ECO_INPUTS := flow/eco.tcl $(STAGE_FILES) $(ECO2_ROUTE_DIR)/jtp_routed.odb
ECO2_FINAL_INPUTS := flow/final.tcl $(STAGE_FILES) $(ECO2_ECO_DIR)/jtp_eco.odb
ECO2_FINAL_OUTPUTS := $(addprefix $(ECO2_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef jtp_slow.spef \
	jtp_fast.spef)
ECO2_GDS_INPUTS := flow/gds.py $(ECO2_FINAL_DIR)/jtp.def

.PHONY: eco2 eco2-views eco2-views-commit eco2-checks eco2-correlation eco2-picture eco2-extra-drc

$(ECO2_ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO2_EDIT_INPUTS)) FORCE
	$(call stamp,$(ECO2_EDIT_INPUTS))

$(ECO2_ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO2_ECO_INPUTS)) FORCE
	$(call stamp,$(ECO2_ECO_INPUTS))

$(ECO2_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(ECO2_FINAL_INPUTS)) FORCE
	$(call stamp,$(ECO2_FINAL_INPUTS))

$(ECO2_FINAL_DIR)/gds_inputs.sha256: $(ECO2_GDS_INPUTS) FORCE
	$(call stamp,$(ECO2_GDS_INPUTS))

# Place the spare groups on the locked layout, tie their inputs and route the tie nets
$(ECO2_EDIT_OUTPUTS) &: $(ECO2_ROUTE_DIR)/inputs.sha256
	rm -f $(ECO2_EDIT_OUTPUTS)
	ECO2_START=$(ECO1_FINAL_DIR)/jtp.odb ROUTE_DIR=$(ECO2_ROUTE_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco2.tcl 2>&1 \
		| tee $(ECO2_ROUTE_DIR)/eco2.log || { rm -f $(ECO2_EDIT_OUTPUTS); exit 1; }

# Repair timing on the extracted result with the flow's routed ECO stage, and check it in a second session
$(ECO2_ECO_DIR)/jtp_eco.odb: $(ECO2_ECO_DIR)/inputs.sha256
	rm -f $@
	ROUTE_DIR=$(ECO2_ROUTE_DIR) ECO_DIR=$(ECO2_ECO_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco.tcl 2>&1 \
		| tee $(ECO2_ECO_DIR)/eco.log || { rm -f $@; exit 1; }
	ECO_CHECK=1 ROUTE_DIR=$(ECO2_ROUTE_DIR) ECO_DIR=$(ECO2_ECO_DIR) $(PNR) $(PNR_FLAGS) -exit flow/eco.tcl 2>&1 \
		| tee $(ECO2_ECO_DIR)/eco_check.log || { rm -f $@; exit 1; }

$(ECO2_FINAL_OUTPUTS) &: $(ECO2_FINAL_DIR)/inputs.sha256
	rm -f $(ECO2_FINAL_OUTPUTS)
	ECO_DIR=$(ECO2_ECO_DIR) FINAL_DIR=$(ECO2_FINAL_DIR) $(PNR) $(PNR_FLAGS) -exit flow/final.tcl 2>&1 \
		| tee $(ECO2_FINAL_DIR)/final.log || { rm -f $(ECO2_FINAL_OUTPUTS); exit 1; }

$(ECO2_FINAL_DIR)/jtp.gds: $(ECO2_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(ECO2_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(ECO2_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

eco2: $(ECO2_FINAL_DIR)/jtp.gds

# Hand-off views of release 1.2, each corner in a run of its own
ECO2_VIEWS_DIR ?= $(ECO2_FINAL_DIR)/views
ECO2_COMMITTED_VIEWS_DIR ?= views/release_1.2

eco2-views: $(ECO2_FINAL_DIR)/jtp.gds
	rm -rf $(ECO2_VIEWS_DIR)
	mkdir -p $(ECO2_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(ECO2_FINAL_DIR) VIEWS_DIR=$(ECO2_VIEWS_DIR) $(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 \
			| tee $(ECO2_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(ECO2_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(ECO2_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

eco2-views-commit: eco2-views
	mkdir -p $(ECO2_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(ECO2_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO2_COMMITTED_VIEWS_DIR)/

# Own checks on the release 1.2 layout, each run even when an earlier one fails
# The chains are release 1.1's, since the spare flops stay out of them.
ECO2_SCAN_DIR ?= $(ECO2_DIR)/scan
ECO2_XPROP_DIR ?= $(ECO2_DIR)/xprop
ECO2_CHECK_FLAGS = CHECKS_DIR=$(ECO2_CHECKS_DIR) CHECK_PLACE_DIR=$(ECO2_SCAN_DIR) CHECK_FINAL_DIR=$(ECO2_FINAL_DIR) \
	SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)" \
	GATING_NETLIST=$(ECO2_FINAL_DIR)/jtp.v \
	POWER_NETLIST_IN=$(ECO2_FINAL_DIR)/jtp.v POWER_DEF_IN=$(ECO2_FINAL_DIR)/jtp.def \
	POWER_SPEF_IN=$(ECO2_FINAL_DIR)/jtp.spef CLOCK_CHECK_DIR=$(ECO2_CHECKS_DIR)/clock \
	FLOORPLAN_PLACED=$(ECO2_FINAL_DIR)/jtp.def FLOORPLAN_CHAINS=$(ECO2_SCAN_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(ECO2_FLOORPLAN_SPARE_FLAGS)"

$(ECO2_SCAN_DIR)/jtp_placed.v $(ECO2_SCAN_DIR)/chains.txt &: $(ECO2_FINAL_DIR)/jtp.v $(ECO1_ROUTE_DIR)/chains.txt
	mkdir -p $(ECO2_SCAN_DIR)
	cp $(ECO2_FINAL_DIR)/jtp.v $(ECO2_SCAN_DIR)/jtp_placed.v
	cp $(ECO1_ROUTE_DIR)/chains.txt $(ECO2_SCAN_DIR)/chains.txt

$(ECO2_XPROP_DIR)/jtp.v: $(ECO2_FINAL_DIR)/jtp.v
	mkdir -p $(ECO2_XPROP_DIR)
	cp $(ECO2_FINAL_DIR)/jtp.v $@

eco2-checks: $(ECO2_FINAL_DIR)/jtp.gds $(ECO2_SCAN_DIR)/jtp_placed.v $(ECO1_SYNTH_DIR)/jtp.v $(ECO2_XPROP_DIR)/jtp.v
	@status=0; results=""; \
	for check in $(ECO1_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(ECO2_CHECK_FLAGS); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(ECO2_CHECK_FLAGS) CHECKS_DIR=$(ECO2_CHECKS_DIR)/layout SYNTH_DIR=$(ECO2_XPROP_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	for check in eco2-digest eco2-checks-bad eco2-digest-bad; do \
		if $(MAKE) --no-print-directory $$check; then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks on the release 1.2 layout:\n$$results"; exit $$status

# The kit's extra DRC rules, once on the release 1.2 GDS, from a copy of the configuration that turns them on
# A release of this size leaves them out, because they run on one core for about an hour.
eco2-extra-drc: $(ECO2_FINAL_DIR)/jtp.gds
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/jtp_eco2.toml > $(ECO2_DIR)/extra_drc.toml
	grep -qx 'extra_rules = true' $(ECO2_DIR)/extra_drc.toml
	$(SIGNOFF) run $(ECO2_DIR)/extra_drc.toml --only drc --out build/signoff_eco2_extra_drc

# Picture of the release 1.2 layout with the spare cells marked, cut to eight colours
doc/eco2_layout.png: scripts/eco1_picture.py $(ECO2_FINAL_DIR)/jtp.gds $(ECO2_FINAL_DIR)/jtp.def
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(ECO2_FINAL_DIR)/jtp.gds --def $(ECO2_FINAL_DIR)/jtp.def --out $@ \
		--mark-um 16 'spare_*'
	$(IMAGEMAGICK) $@ -colors 8 $@

eco2-picture: doc/eco2_layout.png

# Both correlation figures on the release 1.2 layout
eco2-correlation:
	$(MAKE) --no-print-directory correlation RC_DIR=$(ECO2_DIR)/rc RC_RUN="the release 1.2 layout in $(ECO2_FINAL_DIR)" \
		RC_GLOBAL_DB=$(ECO2_ROUTE_DIR)/jtp_routed.odb RC_ROUTED_DB=$(ECO2_FINAL_DIR)/jtp.odb \
		RC_ROUTED_DEF=$(ECO2_FINAL_DIR)/jtp.def RC_SLOW_SPEF=build/signoff/jtp_eco2/parasitics/slow_1p08V_125C.spef \
		RC_FAST_SPEF=build/signoff/jtp_eco2/parasitics/fast_1p32V_m40C.spef

# Digest of the cells and fill of release 1.2, committed so that a later metal-only fix can show that it starts from
# the layout that was released
ECO2_DIGEST ?= $(ECO2_COMMITTED_VIEWS_DIR)/base_layers.txt

.PHONY: eco2-digest eco2-digest-commit eco2-digest-bad
eco2-digest: scripts/base_digest.py $(ECO2_FINAL_DIR)/jtp.def
	python3 scripts/base_digest.py $(ECO2_FINAL_DIR)/jtp.def --expect $(ECO2_DIGEST)

eco2-digest-commit: scripts/base_digest.py $(ECO2_FINAL_DIR)/jtp.def
	python3 scripts/base_digest.py $(ECO2_FINAL_DIR)/jtp.def --write $(ECO2_DIGEST)

# The comparison must fail on a layout with one filler cell moved by a site.
eco2-digest-bad: scripts/base_digest.py tests/cases/base_digest_bad/move_fill.py $(ECO2_FINAL_DIR)/jtp.def
	mkdir -p $(ECO2_CHECKS_DIR)/digest_bad
	python3 tests/cases/base_digest_bad/move_fill.py $(ECO2_FINAL_DIR)/jtp.def $(ECO2_CHECKS_DIR)/digest_bad/jtp.def
	! python3 scripts/base_digest.py $(ECO2_CHECKS_DIR)/digest_bad/jtp.def --expect $(ECO2_DIGEST) \
		| tee $(ECO2_CHECKS_DIR)/digest_bad/check.log
	grep -q '^base_digest: FAIL: the layout differs from the released one' $(ECO2_CHECKS_DIR)/digest_bad/check.log

# Release 1.3: STATUS.LOST and INFO.REVISION, made from spare cells in the metal and via layers alone
include eco/eco3.mk
include tools/eco3.mk
include eco/eco3_tb_bad.mk

ECO3_FINAL_DIR ?= $(ECO3_DIR)/final
ECO3_CHECKS_DIR ?= $(ECO3_DIR)/checks

.PHONY: eco3 eco3-views eco3-views-commit eco3-picture

# Make the fix on release 1.2's routed database with the metal-only fix stage
# The stage's own rules keep release 1.2 out of its prerequisites, so build release 1.2 and the release 1.3 sources
# and netlist, which the sign-off reads, first.
eco3: eco2 $(ECO3_SYNTH_DIR)/jtp.v
	$(MAKE) --no-print-directory metal-fix METAL_FIX_START=$(ECO2_FINAL_DIR)/jtp.odb METAL_FIX_EDIT=eco/eco3_fix.tcl \
		METAL_FIX_DIR=$(ECO3_DIR)

# Hand-off views of release 1.3, each corner in a run of its own
ECO3_VIEWS_DIR ?= $(ECO3_FINAL_DIR)/views
ECO3_COMMITTED_VIEWS_DIR ?= views/release_1.3

eco3-views: eco3
	rm -rf $(ECO3_VIEWS_DIR)
	mkdir -p $(ECO3_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(ECO3_FINAL_DIR) VIEWS_DIR=$(ECO3_VIEWS_DIR) LIBERTY_DIR=$(ECO3_DIR)/liberty \
			$(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 | tee $(ECO3_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(ECO3_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(ECO3_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

eco3-views-commit: eco3-views
	mkdir -p $(ECO3_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(ECO3_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO3_COMMITTED_VIEWS_DIR)/

include eco/eco3_checks.mk

# Picture of the release 1.3 layout with the spares that the fix uses marked, cut to eight colours
doc/eco3_layout.png: scripts/eco1_picture.py $(ECO3_FINAL_DIR)/jtp.gds $(ECO3_FINAL_DIR)/jtp.def $(ECO3_DIR)/reports/spares_used.txt
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(ECO3_FINAL_DIR)/jtp.gds --def $(ECO3_FINAL_DIR)/jtp.def --out $@ \
		--mark-um 16 $$(grep -v '^#' $(ECO3_DIR)/reports/spares_used.txt | cut -d' ' -f1 | sort -u)
	$(IMAGEMAGICK) $@ -colors 8 $@

eco3-picture: doc/eco3_layout.png

# Release 2.0: the compact derivative, level jtp_compact
include flow/compact/flow.mk
include flow/compact/checks.mk
include tools/compact.mk

# Release 2.1: power recovery on the compact derivative, level jtp_low_power
include eco/low_power.mk
include tools/low_power.mk
include flow/low_power/flow.mk
include flow/low_power/checks.mk
include tools/activity.mk

# Release 2.2: release 2.1 with five faults mended, level jtp_bugfix
include eco/bugfix.mk
include tools/bugfix.mk
include flow/bugfix/flow.mk
include flow/bugfix/checks.mk
include eco/bugfix_tb_bad.mk

# The kit's extra DRC rules, once each on the release 1.3, 2.0 and 2.2 GDS, as for release 1.2
# The layouts are no prerequisites, so that the run never sets off a rebuild of a released layout.
.PHONY: eco3-extra-drc compact-extra-drc bugfix-extra-drc
eco3-extra-drc compact-extra-drc bugfix-extra-drc: %-extra-drc:
	test -f build/$*/final/jtp.gds
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/jtp_$*.toml > build/$*/extra_drc.toml
	grep -qx 'extra_rules = true' build/$*/extra_drc.toml
	$(SIGNOFF) run build/$*/extra_drc.toml --only drc --out build/signoff_$*_extra_drc
include flow/power_report.mk
