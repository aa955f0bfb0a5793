# Own checks of release 2.0

COMPACT_CHECKS_DIR ?= $(COMPACT_DIR)/checks
COMPACT_CI_DIR ?= $(COMPACT_DIR)/ci
COMPACT_CHAIN_LENGTHS ?= 968 968 968 968 968 968 969 969
COMPACT_SIGNOFF_PARASITICS ?= build/signoff/jtp_compact/parasitics
COMPACT_RC_DIR ?= $(COMPACT_DIR)/rc

# Spare rules
# The spare stage of run 27 placed 41 groups: 33 grid nodes, 6 of them moved beside blocks, and 8 groups in gaps.
COMPACT_SPARE_GROUPS ?= 41
COMPACT_SPARE_RADIUS ?= 200
# Without group g39, which the spare stage added in a gap, a row point of the layout lies 204.7 um from the nearest
# group.
COMPACT_DROP_GROUP ?= g39
compact_floorplan_flags = --level-settings=$(COMPACT_SETTINGS) --spare-groups=$(COMPACT_SPARE_GROUPS) \
	--spare-radius=$(COMPACT_SPARE_RADIUS) --spare-cells=$(1)

define compact_spare_count
	@test -n "$(COMPACT_SPARE_GROUPS)" || { echo "$@: FAIL: COMPACT_SPARE_GROUPS is empty; set it to the group count" \
		"of $(COMPACT_SPARE_DIR)/reports/groups.txt"; exit 1; }
endef

# Copy files into a folder, all or none: $(call compact_copy,NAME,SOURCE:TARGET PAIRS,FOLDER)
# Each copy is renamed into place, so that a reader of the last copy keeps its file.
define compact_copy
	@for pair in $(2); do \
		test -f $${pair%%:*} || { echo "$(1): FAIL: no $${pair%%:*}"; exit 1; }; \
	done
	@for pair in $(2); do \
		source=$${pair%%:*}; target=$(3)/$${pair#*:}; mkdir -p $$(dirname $$target); \
		cp $$source $$target.new && mv $$target.new $$target || exit 1; \
		echo "$(1): $$source copied to $$target"; \
	done
endef

# Copies of the layout files, which every check reads
# The floorplan DEF is copied too, so that the floorplan check's own rule for it names a copy and not the level's
# floorplan stage.
COMPACT_INPUT_DIR = $(COMPACT_CHECKS_DIR)/inputs
COMPACT_INPUT_PAIRS = $(foreach file,jtp.def jtp.v jtp.odb jtp.spef,$(COMPACT_FINAL_DIR)/$(file):$(file)) \
	$(COMPACT_FINAL_DIR)/jtp.v:jtp_placed.v $(COMPACT_SPARE_DIR)/chains.txt:chains.txt \
	$(COMPACT_NETLIST):synth/jtp.v $(COMPACT_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
COMPACT_INPUT_FILES = $(addprefix $(COMPACT_INPUT_DIR)/,jtp.def jtp.v jtp.odb jtp.spef jtp_placed.v chains.txt \
	synth/jtp.v floorplan/jtp.def floorplan/jtp.odb floorplan/jtp.v)

# The timing set-up writes its mended SRAM views into LIBERTY_DIR, so the checks get a folder of their own rather than
# rewrite the views that a stage of the level may be reading.
COMPACT_CHECK_FLAGS = CHECKS_DIR=$(COMPACT_CHECKS_DIR) CHECK_PLACE_DIR=$(COMPACT_INPUT_DIR) \
	CHECK_FINAL_DIR=$(COMPACT_INPUT_DIR) SYNTH_DIR=$(COMPACT_INPUT_DIR)/synth RTL_FILES="$(ECO3_RTL)" \
	GATING_NETLIST=$(COMPACT_INPUT_DIR)/jtp.v \
	POWER_NETLIST_IN=$(COMPACT_INPUT_DIR)/jtp.v POWER_DEF_IN=$(COMPACT_INPUT_DIR)/jtp.def \
	POWER_SPEF_IN=$(COMPACT_INPUT_DIR)/jtp.spef CLOCK_CHECK_DIR=$(COMPACT_CHECKS_DIR)/clock \
	LIBERTY_DIR=$(COMPACT_CHECKS_DIR)/liberty FLOORPLAN_DIR=$(COMPACT_INPUT_DIR)/floorplan \
	FLOORPLAN_PLACED=$(COMPACT_INPUT_DIR)/jtp.def FLOORPLAN_CHAINS=$(COMPACT_INPUT_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call compact_floorplan_flags,$(COMPACT_CHECKS_DIR)/spares/cells.txt)"

# Files that the checks' make calls must take as they are
# The floorplan check names the placement and its floorplan DEF as prerequisites, and the netlist checks name the
# synthesized netlist, whose rule would synthesize into the copy. Marked old, none of them is remade.
COMPACT_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) $(COMPACT_INPUT_FILES))

COMPACT_CHECKS = check-xprop check-scan compact-chain-lengths check-gating eco3-idle-power compact-check-floorplan \
	compact-pin-order-check check-clock-tree
COMPACT_CHECKS_BAD = compact-floorplan-bad compact-floorplan-spares-bad compact-pin-order-bad

.PHONY: compact-pin-order-check compact-pin-order-bad compact-check-inputs compact-chain-lengths compact-check-floorplan compact-checks compact-checks-bad \
	compact-floorplan-bad compact-floorplan-spares-bad compact-floorplan-ci compact-correlation

# Copy the layout files, none of which is a prerequisite, so that no check sets off a rebuild of the layout
compact-check-inputs:
	$(call compact_copy,$@,$(COMPACT_INPUT_PAIRS),$(COMPACT_INPUT_DIR))

# Chain lengths of the stitched order
compact-chain-lengths: scripts/scan_chains.py
	mkdir -p $(COMPACT_CHECKS_DIR)
	python3 scripts/scan_chains.py $(COMPACT_INPUT_DIR)/chains.txt $(COMPACT_CHECKS_DIR)/chain_lengths.txt
	@lengths="$$(cut -d' ' -f2 $(COMPACT_CHECKS_DIR)/chain_lengths.txt | sort -n | tr '\n' ' ')"; \
	if [ "$$lengths" = "$(COMPACT_CHAIN_LENGTHS) " ]; then echo "compact-chain-lengths: $$lengths as wanted"; \
	else echo "compact-chain-lengths: FAIL: lengths $$lengths, wanted $(COMPACT_CHAIN_LENGTHS)"; exit 1; fi

# Signal pins of the layout in release 1.3's order
compact-pin-order-check: scripts/pin_order.py
	mkdir -p $(COMPACT_CHECKS_DIR)/pin_order
	python3 scripts/pin_order.py $(COMPACT_INPUT_DIR)/jtp.def $(COMPACT_CHECKS_DIR)/pin_order/layout.txt \
		--source "the release 2.0 layout" --expect flow/compact/pin_order.txt

# The check must reject the floorplan before the pin stage, whose order the pin placer chose.
compact-pin-order-bad: scripts/pin_order.py
	mkdir -p $(COMPACT_CHECKS_DIR)/pin_order
	! python3 scripts/pin_order.py $(COMPACT_INPUT_DIR)/floorplan/jtp.def $(COMPACT_CHECKS_DIR)/pin_order/floorplan.txt \
		--source "the release 2.0 floorplan" --expect flow/compact/pin_order.txt | tee $(COMPACT_CHECKS_DIR)/pin_order/bad.log
	grep -q '^pin_order: FAIL: ' $(COMPACT_CHECKS_DIR)/pin_order/bad.log

# Floorplan check at the level's utilization target, with the spare rules
compact-check-floorplan:
	$(compact_spare_count)
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_CHECK_FLAGS) $(COMPACT_KEEP)

# Own checks on the release 2.0 layout, each run even when an earlier one fails
# Idle power runs release 1.3's recipe, which takes the testbench and RTL from release 1.3's sources.
compact-checks: compact-check-inputs
	@status=0; results=""; \
	for check in $(COMPACT_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_FLAGS) $(COMPACT_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(COMPACT_CHECK_FLAGS) $(COMPACT_KEEP) \
		CHECKS_DIR=$(COMPACT_CHECKS_DIR)/layout SYNTH_DIR=$(COMPACT_INPUT_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	printf "\nown checks on the release 2.0 layout:\n$$results"; exit $$status

# Every check of the list must reject its bad input
compact-checks-bad: compact-check-inputs
	@status=0; results=""; \
	for check in $(COMPACT_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check $(COMPACT_CHECK_FLAGS) $(COMPACT_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks of release 2.0 on bad inputs:\n$$results"; exit $$status

# The level's floorplan check must reject release 1.3's layout, which was floorplanned at 53%
# It runs with release 1.3's own spare rules, so that the utilization is the one item that fails. Release 1.3's files
# are read in place, since none of them is a prerequisite.
COMPACT_RELEASE_DIR = $(COMPACT_CHECKS_DIR)/release_1_3
COMPACT_RELEASE_FILES = build/floorplan/jtp.def $(ECO3_FINAL_DIR)/jtp.def $(ECO3_FINAL_DIR)/jtp.odb $(ECO3_CHAINS) \
	$(ECO3_SPARES_USED)

compact-floorplan-bad: scripts/check_floorplan.py scripts/spare_cells.tcl
	@for file in $(COMPACT_RELEASE_FILES); do \
		test -f $$file || { echo "compact-floorplan-bad: FAIL: no $$file"; exit 1; }; \
	done
	mkdir -p $(COMPACT_RELEASE_DIR)
	rm -f $(COMPACT_RELEASE_DIR)/cells.txt
	FINAL_DIR=$(ECO3_FINAL_DIR) SPARE_CELLS=$(COMPACT_RELEASE_DIR)/cells.txt timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) \
		-exit scripts/spare_cells.tcl 2>&1 | tee $(COMPACT_RELEASE_DIR)/spare_cells.log
	! python3 scripts/check_floorplan.py --floorplan build/floorplan/jtp.def --placed $(ECO3_FINAL_DIR)/jtp.def \
		--chains $(ECO3_CHAINS) --tech $(TECH_DIR)/tech.tcl --level-settings=$(COMPACT_SETTINGS) \
		--spare-groups=$(ECO2_SPARE_GROUPS) --spare-radius=$(ECO2_SPARE_RADIUS) --spare-cells=$(COMPACT_RELEASE_DIR)/cells.txt \
		--spare-used=$(ECO3_SPARES_USED) | tee $(COMPACT_RELEASE_DIR)/check.log
	diff <(grep '^FAIL' $(COMPACT_RELEASE_DIR)/check.log | cut -d: -f1) \
		tests/cases/check_floorplan_bad/expected_release_1_3_at_compact.txt
	@echo "compact-floorplan-bad: release 1.3's layout rejected with the expected items"

# Run the level's floorplan check on a DEF that it must reject: $(call compact_spare_reject,CASE)
define compact_spare_reject
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(SPARE_BAD_DIR)/$(1).def \
		--chains $(FLOORPLAN_CHAINS) --tech $(TECH_DIR)/tech.tcl $(FLOORPLAN_SPARE_FLAGS) | tee $(SPARE_BAD_DIR)/$(1).log
	diff <(grep '^FAIL' $(SPARE_BAD_DIR)/$(1).log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_$(1).txt
endef

# The spare rules must fail on a layout with one spare input off its tie net, and on one without a group
# Release 1.2's target drops group g45, which the level does not have, so this one names its group.
compact-floorplan-spares-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/untie_spare.py \
		tests/cases/check_floorplan_bad/drop_group.py $(SPARE_CELLS_LIST)
	$(compact_spare_count)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "$@: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/check_floorplan_bad/untie_spare.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/untie_spare.def
	$(call compact_spare_reject,untie_spare)
	python3 tests/cases/check_floorplan_bad/drop_group.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/drop_group.def \
		$(COMPACT_DROP_GROUP)
	$(call compact_spare_reject,drop_group)
	@echo "$@: both layouts rejected with the expected items"

# Floorplan check of the placement with its spare groups, for CI
# The spare list is read from a copy of the database named jtp.odb, which is the name that scripts/spare_cells.tcl reads.
COMPACT_CI_PAIRS = $(COMPACT_SPARE_DIR)/jtp_placed.def:jtp_placed.def $(COMPACT_SPARE_DIR)/jtp_placed.odb:database/jtp.odb \
	$(COMPACT_SPARE_DIR)/chains.txt:chains.txt $(COMPACT_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
COMPACT_CI_FLAGS = CHECKS_DIR=$(COMPACT_CI_DIR) CHECK_FINAL_DIR=$(COMPACT_CI_DIR)/database \
	FLOORPLAN_DIR=$(COMPACT_CI_DIR)/floorplan FLOORPLAN_PLACED=$(COMPACT_CI_DIR)/jtp_placed.def \
	FLOORPLAN_CHAINS=$(COMPACT_CI_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call compact_floorplan_flags,$(COMPACT_CI_DIR)/spares/cells.txt)"
COMPACT_CI_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) \
	$(addprefix $(COMPACT_CI_DIR)/floorplan/,jtp.odb jtp.def jtp.v))

compact-floorplan-ci:
	$(compact_spare_count)
	$(call compact_copy,$@,$(COMPACT_CI_PAIRS),$(COMPACT_CI_DIR))
	$(MAKE) --no-print-directory check-floorplan $(COMPACT_CI_FLAGS) $(COMPACT_CI_KEEP)

# Both correlation figures on the release 2.0 layout, after its sign-off has extracted it
compact-correlation:
	@for file in $(COMPACT_ROUTE_DIR)/jtp_global.odb $(COMPACT_FINAL_DIR)/jtp.odb $(COMPACT_FINAL_DIR)/jtp.def \
			$(COMPACT_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(COMPACT_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef; do \
		test -f $$file || { echo "compact-correlation: FAIL: no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory correlation RC_DIR=$(COMPACT_RC_DIR) RC_RUN="the release 2.0 layout in $(COMPACT_FINAL_DIR)" \
		LIBERTY_DIR=$(COMPACT_RC_DIR)/liberty RC_GLOBAL_DB=$(COMPACT_ROUTE_DIR)/jtp_global.odb \
		RC_ROUTED_DB=$(COMPACT_FINAL_DIR)/jtp.odb RC_ROUTED_DEF=$(COMPACT_FINAL_DIR)/jtp.def \
		RC_SLOW_SPEF=$(COMPACT_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		RC_FAST_SPEF=$(COMPACT_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
