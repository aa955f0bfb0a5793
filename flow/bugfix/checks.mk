# Own checks of release 2.2

BUGFIX_CHECKS_DIR ?= $(BUGFIX_DIR)/checks
BUGFIX_CI_DIR ?= $(BUGFIX_DIR)/ci
BUGFIX_CHAIN_LENGTHS ?= 968 968 968 968 968 968 969 969
BUGFIX_SIGNOFF_PARASITICS ?= build/signoff/jtp_bugfix/parasitics
BUGFIX_RC_DIR ?= $(BUGFIX_DIR)/rc

# Spare rules
BUGFIX_SPARE_GROUPS ?= 40
BUGFIX_SPARE_RADIUS ?= 200
BUGFIX_DROP_GROUP ?= g33
bugfix_floorplan_flags = --level-settings=$(COMPACT_SETTINGS) --level-settings=$(BUGFIX_SETTINGS) \
	--spare-groups=$(BUGFIX_SPARE_GROUPS) \
	--spare-radius=$(BUGFIX_SPARE_RADIUS) --spare-cells=$(1)

define bugfix_spare_count
	@test -n "$(BUGFIX_SPARE_GROUPS)" || { echo "$@: FAIL: BUGFIX_SPARE_GROUPS is empty; set it to the group count" \
		"of $(BUGFIX_SPARE_DIR)/reports/groups.txt"; exit 1; }
endef

# Copy files into a folder, all or none: $(call bugfix_copy,NAME,SOURCE:TARGET PAIRS,FOLDER)
# Each copy is renamed into place, so that a reader of the last copy keeps its file.
define bugfix_copy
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
BUGFIX_INPUT_DIR = $(BUGFIX_CHECKS_DIR)/inputs
BUGFIX_INPUT_PAIRS = $(foreach file,jtp.def jtp.v jtp.odb jtp.spef,$(BUGFIX_FINAL_DIR)/$(file):$(file)) \
	$(BUGFIX_FINAL_DIR)/jtp.v:jtp_placed.v $(BUGFIX_SPARE_DIR)/chains.txt:chains.txt \
	$(BUGFIX_NETLIST):synth/jtp.v $(BUGFIX_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
BUGFIX_INPUT_FILES = $(addprefix $(BUGFIX_INPUT_DIR)/,jtp.def jtp.v jtp.odb jtp.spef jtp_placed.v chains.txt \
	synth/jtp.v floorplan/jtp.def floorplan/jtp.odb floorplan/jtp.v)

# The timing set-up writes its mended SRAM views into LIBERTY_DIR, so the checks get a folder of their own rather than
# rewrite the views that a stage of the level may be reading.
BUGFIX_CHECK_FLAGS = CHECKS_DIR=$(BUGFIX_CHECKS_DIR) CHECK_PLACE_DIR=$(BUGFIX_INPUT_DIR) \
	CHECK_FINAL_DIR=$(BUGFIX_INPUT_DIR) SYNTH_DIR=$(BUGFIX_INPUT_DIR)/synth RTL_FILES="$(BUGFIX_RTL)" \
	GATING_NETLIST=$(BUGFIX_INPUT_DIR)/jtp.v \
	POWER_NETLIST_IN=$(BUGFIX_INPUT_DIR)/jtp.v POWER_DEF_IN=$(BUGFIX_INPUT_DIR)/jtp.def \
	POWER_SPEF_IN=$(BUGFIX_INPUT_DIR)/jtp.spef CLOCK_CHECK_DIR=$(BUGFIX_CHECKS_DIR)/clock \
	LIBERTY_DIR=$(BUGFIX_CHECKS_DIR)/liberty FLOORPLAN_DIR=$(BUGFIX_INPUT_DIR)/floorplan \
	FLOORPLAN_PLACED=$(BUGFIX_INPUT_DIR)/jtp.def FLOORPLAN_CHAINS=$(BUGFIX_INPUT_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call bugfix_floorplan_flags,$(BUGFIX_CHECKS_DIR)/spares/cells.txt)"

# Files that the checks' make calls must take as they are
# The floorplan check names the placement and its floorplan DEF as prerequisites, and the netlist checks name the
# synthesized netlist, whose rule would synthesize into the copy. Marked old, none of them is remade.
BUGFIX_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) $(BUGFIX_INPUT_FILES))

BUGFIX_CHECKS = check-xprop check-scan bugfix-chain-lengths check-gating bugfix-idle-power bugfix-check-floorplan \
	bugfix-pin-order-check check-clock-tree
BUGFIX_CHECKS_BAD = bugfix-floorplan-bad bugfix-floorplan-spares-bad bugfix-pin-order-bad

.PHONY: bugfix-pin-order-check bugfix-idle-power bugfix-pin-order-bad bugfix-check-inputs bugfix-chain-lengths bugfix-check-floorplan bugfix-checks bugfix-checks-bad \
	bugfix-floorplan-bad bugfix-floorplan-spares-bad bugfix-floorplan-ci bugfix-correlation

# Copy the layout files, none of which is a prerequisite, so that no check sets off a rebuild of the layout
bugfix-check-inputs:
	$(call bugfix_copy,$@,$(BUGFIX_INPUT_PAIRS),$(BUGFIX_INPUT_DIR))

# Chain lengths of the stitched order
bugfix-chain-lengths: scripts/scan_chains.py
	mkdir -p $(BUGFIX_CHECKS_DIR)
	python3 scripts/scan_chains.py $(BUGFIX_INPUT_DIR)/chains.txt $(BUGFIX_CHECKS_DIR)/chain_lengths.txt
	@lengths="$$(cut -d' ' -f2 $(BUGFIX_CHECKS_DIR)/chain_lengths.txt | sort -n | tr '\n' ' ')"; \
	if [ "$$lengths" = "$(BUGFIX_CHAIN_LENGTHS) " ]; then echo "bugfix-chain-lengths: $$lengths as wanted"; \
	else echo "bugfix-chain-lengths: FAIL: lengths $$lengths, wanted $(BUGFIX_CHAIN_LENGTHS)"; exit 1; fi

# Signal pins of the layout in release 2.0's order, which is release 1.3's
bugfix-pin-order-check: scripts/pin_order.py
	mkdir -p $(BUGFIX_CHECKS_DIR)/pin_order
	python3 scripts/pin_order.py $(BUGFIX_INPUT_DIR)/jtp.def $(BUGFIX_CHECKS_DIR)/pin_order/layout.txt \
		--source "the release 2.2 layout" --expect flow/compact/pin_order.txt

# The check must reject the floorplan before the pin stage, whose order the pin placer chose.
bugfix-pin-order-bad: scripts/pin_order.py
	mkdir -p $(BUGFIX_CHECKS_DIR)/pin_order
	! python3 scripts/pin_order.py $(BUGFIX_INPUT_DIR)/floorplan/jtp.def $(BUGFIX_CHECKS_DIR)/pin_order/floorplan.txt \
		--source "the release 2.2 floorplan" --expect flow/compact/pin_order.txt | tee $(BUGFIX_CHECKS_DIR)/pin_order/bad.log
	grep -q '^pin_order: FAIL: ' $(BUGFIX_CHECKS_DIR)/pin_order/bad.log

# Floorplan check at the level's utilization target, with the spare rules
bugfix-check-floorplan:
	$(bugfix_spare_count)
	$(MAKE) --no-print-directory check-floorplan $(BUGFIX_CHECK_FLAGS) $(BUGFIX_KEEP)

# Own checks on the release 2.2 layout, each run even when an earlier one fails
# Idle power runs release 1.3's recipe with the level's sources and testbench.
bugfix-checks: bugfix-check-inputs
	@status=0; results=""; \
	for check in $(BUGFIX_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(BUGFIX_CHECK_FLAGS) $(BUGFIX_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(BUGFIX_CHECK_FLAGS) $(BUGFIX_KEEP) \
		CHECKS_DIR=$(BUGFIX_CHECKS_DIR)/layout SYNTH_DIR=$(BUGFIX_INPUT_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	printf "\nown checks on the release 2.2 layout:\n$$results"; exit $$status

# Every check of the list must reject its bad input
bugfix-checks-bad: bugfix-check-inputs
	@status=0; results=""; \
	for check in $(BUGFIX_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check $(BUGFIX_CHECK_FLAGS) $(BUGFIX_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks of release 2.2 on bad inputs:\n$$results"; exit $$status

# The level's floorplan check must reject its own layout against a core one row short
bugfix-floorplan-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/core_short.tcl $(SPARE_CELLS_LIST)
	$(bugfix_spare_count)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "$@: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(BUGFIX_CHECKS_DIR)/core_short
	! python3 scripts/check_floorplan.py --floorplan $(BUGFIX_INPUT_DIR)/floorplan/jtp.def \
		--placed $(BUGFIX_INPUT_DIR)/jtp.def --chains $(BUGFIX_INPUT_DIR)/chains.txt --tech $(TECH_DIR)/tech.tcl \
		$(FLOORPLAN_SPARE_FLAGS) --level-settings=tests/cases/check_floorplan_bad/core_short.tcl | tee $(BUGFIX_CHECKS_DIR)/core_short/check.log
	diff <(grep '^FAIL' $(BUGFIX_CHECKS_DIR)/core_short/check.log | cut -d: -f1) \
		tests/cases/check_floorplan_bad/expected_core_short.txt
	@echo "bugfix-floorplan-bad: the layout rejected against a core one row short, with the expected item"

# Run the level's floorplan check on a DEF that it must reject: $(call bugfix_spare_reject,CASE)
define bugfix_spare_reject
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(SPARE_BAD_DIR)/$(1).def \
		--chains $(FLOORPLAN_CHAINS) --tech $(TECH_DIR)/tech.tcl $(FLOORPLAN_SPARE_FLAGS) | tee $(SPARE_BAD_DIR)/$(1).log
	diff <(grep '^FAIL' $(SPARE_BAD_DIR)/$(1).log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_$(1).txt
endef

# The spare rules must fail on a layout with one spare input off its tie net, and on one without a group
bugfix-floorplan-spares-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/untie_spare.py \
		tests/cases/check_floorplan_bad/drop_group.py $(SPARE_CELLS_LIST)
	$(bugfix_spare_count)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "$@: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/check_floorplan_bad/untie_spare.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/untie_spare.def
	$(call bugfix_spare_reject,untie_spare)
	python3 tests/cases/check_floorplan_bad/drop_group.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/drop_group.def \
		$(BUGFIX_DROP_GROUP)
	$(call bugfix_spare_reject,drop_group)
	@echo "$@: both layouts rejected with the expected items"

# Floorplan check of the placement with its spare groups, for CI
# The spare list is read from a copy of the database named jtp.odb, which is the name that scripts/spare_cells.tcl reads.
BUGFIX_CI_PAIRS = $(BUGFIX_SPARE_DIR)/jtp_placed.def:jtp_placed.def $(BUGFIX_SPARE_DIR)/jtp_placed.odb:database/jtp.odb \
	$(BUGFIX_SPARE_DIR)/chains.txt:chains.txt $(BUGFIX_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
BUGFIX_CI_FLAGS = CHECKS_DIR=$(BUGFIX_CI_DIR) CHECK_FINAL_DIR=$(BUGFIX_CI_DIR)/database \
	FLOORPLAN_DIR=$(BUGFIX_CI_DIR)/floorplan FLOORPLAN_PLACED=$(BUGFIX_CI_DIR)/jtp_placed.def \
	FLOORPLAN_CHAINS=$(BUGFIX_CI_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call bugfix_floorplan_flags,$(BUGFIX_CI_DIR)/spares/cells.txt)"
BUGFIX_CI_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) \
	$(addprefix $(BUGFIX_CI_DIR)/floorplan/,jtp.odb jtp.def jtp.v))

bugfix-floorplan-ci:
	$(bugfix_spare_count)
	$(call bugfix_copy,$@,$(BUGFIX_CI_PAIRS),$(BUGFIX_CI_DIR))
	$(MAKE) --no-print-directory check-floorplan $(BUGFIX_CI_FLAGS) $(BUGFIX_CI_KEEP)

# Both correlation figures on the release 2.2 layout, after its sign-off has extracted it
bugfix-correlation:
	@for file in $(BUGFIX_ROUTE_DIR)/jtp_global.odb $(BUGFIX_FINAL_DIR)/jtp.odb $(BUGFIX_FINAL_DIR)/jtp.def \
			$(BUGFIX_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(BUGFIX_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef; do \
		test -f $$file || { echo "bugfix-correlation: FAIL: no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory correlation RC_DIR=$(BUGFIX_RC_DIR) RC_SLACK_SCRIPT=flow/level_stage.tcl \
		RC_SLACK_ENV="LEVEL_SETTINGS=$(BUGFIX_SETTINGS) LEVEL_STAGE=scripts/slack_correlation.tcl" RC_RUN="the release 2.2 layout in $(BUGFIX_FINAL_DIR)" \
		LIBERTY_DIR=$(BUGFIX_RC_DIR)/liberty RC_GLOBAL_DB=$(BUGFIX_ROUTE_DIR)/jtp_global.odb \
		RC_ROUTED_DB=$(BUGFIX_FINAL_DIR)/jtp.odb RC_ROUTED_DEF=$(BUGFIX_FINAL_DIR)/jtp.def \
		RC_SLOW_SPEF=$(BUGFIX_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		RC_FAST_SPEF=$(BUGFIX_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# Idle against full-load power with the level's RTL, by release 1.3's recipe
bugfix-idle-power:
	$(MAKE) --no-print-directory eco3-idle-power ECO3_SRC=$(BUGFIX_SRC)

# Enable slack of the level's new clock gates and of those that synthesis inferred, after sign-off has extracted it
BUGFIX_NEW_GATES = u_spreader.g_slot*u_slot_gate.u_cell u_spreader.u_chip_gate.u_cell u_spreader.u_symbol_*_gate.u_cell \
	clockgate*
.PHONY: bugfix-gate-enables
bugfix-gate-enables: scripts/gate_enables.tcl
	test -f $(BUGFIX_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
	GATE_DATABASE=$(BUGFIX_FINAL_DIR)/jtp.odb GATE_SLOW_SPEF=$(BUGFIX_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		GATE_PATTERNS="$(BUGFIX_NEW_GATES)" LIBERTY_DIR=$(BUGFIX_CHECKS_DIR)/gate_liberty \
		$(PNR) $(PNR_FLAGS) -exit scripts/gate_enables.tcl 2>&1 | tee $(BUGFIX_DIR)/gate_enables.log
	test "$$(grep -c '^gate_enables: ' $(BUGFIX_DIR)/gate_enables.log)" = 15
