# Own checks of release 2.1

LOW_POWER_CHECKS_DIR ?= $(LOW_POWER_DIR)/checks
LOW_POWER_CI_DIR ?= $(LOW_POWER_DIR)/ci
LOW_POWER_CHAIN_LENGTHS ?= 968 968 968 968 968 968 969 969
LOW_POWER_SIGNOFF_PARASITICS ?= build/signoff/jtp_low_power/parasitics
LOW_POWER_RC_DIR ?= $(LOW_POWER_DIR)/rc

# Spare rules
LOW_POWER_SPARE_GROUPS ?= 40
LOW_POWER_SPARE_RADIUS ?= 200
LOW_POWER_DROP_GROUP ?= g33
low_power_floorplan_flags = --level-settings=$(COMPACT_SETTINGS) --level-settings=$(LOW_POWER_SETTINGS) \
	--spare-groups=$(LOW_POWER_SPARE_GROUPS) \
	--spare-radius=$(LOW_POWER_SPARE_RADIUS) --spare-cells=$(1)

define low_power_spare_count
	@test -n "$(LOW_POWER_SPARE_GROUPS)" || { echo "$@: FAIL: LOW_POWER_SPARE_GROUPS is empty; set it to the group count" \
		"of $(LOW_POWER_SPARE_DIR)/reports/groups.txt"; exit 1; }
endef

# Copy files into a folder, all or none: $(call low_power_copy,NAME,SOURCE:TARGET PAIRS,FOLDER)
# Each copy is renamed into place, so that a reader of the last copy keeps its file.
define low_power_copy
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
LOW_POWER_INPUT_DIR = $(LOW_POWER_CHECKS_DIR)/inputs
LOW_POWER_INPUT_PAIRS = $(foreach file,jtp.def jtp.v jtp.odb jtp.spef,$(LOW_POWER_FINAL_DIR)/$(file):$(file)) \
	$(LOW_POWER_FINAL_DIR)/jtp.v:jtp_placed.v $(LOW_POWER_SPARE_DIR)/chains.txt:chains.txt \
	$(LOW_POWER_NETLIST):synth/jtp.v $(LOW_POWER_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
LOW_POWER_INPUT_FILES = $(addprefix $(LOW_POWER_INPUT_DIR)/,jtp.def jtp.v jtp.odb jtp.spef jtp_placed.v chains.txt \
	synth/jtp.v floorplan/jtp.def floorplan/jtp.odb floorplan/jtp.v)

# The timing set-up writes its mended SRAM views into LIBERTY_DIR, so the checks get a folder of their own rather than
# rewrite the views that a stage of the level may be reading.
LOW_POWER_CHECK_FLAGS = CHECKS_DIR=$(LOW_POWER_CHECKS_DIR) CHECK_PLACE_DIR=$(LOW_POWER_INPUT_DIR) \
	CHECK_FINAL_DIR=$(LOW_POWER_INPUT_DIR) SYNTH_DIR=$(LOW_POWER_INPUT_DIR)/synth RTL_FILES="$(LOW_POWER_RTL)" \
	GATING_NETLIST=$(LOW_POWER_INPUT_DIR)/jtp.v \
	POWER_NETLIST_IN=$(LOW_POWER_INPUT_DIR)/jtp.v POWER_DEF_IN=$(LOW_POWER_INPUT_DIR)/jtp.def \
	POWER_SPEF_IN=$(LOW_POWER_INPUT_DIR)/jtp.spef CLOCK_CHECK_DIR=$(LOW_POWER_CHECKS_DIR)/clock \
	LIBERTY_DIR=$(LOW_POWER_CHECKS_DIR)/liberty FLOORPLAN_DIR=$(LOW_POWER_INPUT_DIR)/floorplan \
	FLOORPLAN_PLACED=$(LOW_POWER_INPUT_DIR)/jtp.def FLOORPLAN_CHAINS=$(LOW_POWER_INPUT_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call low_power_floorplan_flags,$(LOW_POWER_CHECKS_DIR)/spares/cells.txt)"

# Files that the checks' make calls must take as they are
# The floorplan check names the placement and its floorplan DEF as prerequisites, and the netlist checks name the
# synthesized netlist, whose rule would synthesize into the copy. Marked old, none of them is remade.
LOW_POWER_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) $(LOW_POWER_INPUT_FILES))

LOW_POWER_CHECKS = check-xprop check-scan low-power-chain-lengths check-gating low-power-idle-power low-power-check-floorplan \
	low-power-pin-order-check check-clock-tree
LOW_POWER_CHECKS_BAD = low-power-floorplan-bad low-power-floorplan-spares-bad low-power-pin-order-bad

.PHONY: low-power-pin-order-check low-power-idle-power low-power-pin-order-bad low-power-check-inputs low-power-chain-lengths low-power-check-floorplan low-power-checks low-power-checks-bad \
	low-power-floorplan-bad low-power-floorplan-spares-bad low-power-floorplan-ci low-power-correlation

# Copy the layout files, none of which is a prerequisite, so that no check sets off a rebuild of the layout
low-power-check-inputs:
	$(call low_power_copy,$@,$(LOW_POWER_INPUT_PAIRS),$(LOW_POWER_INPUT_DIR))

# Chain lengths of the stitched order
low-power-chain-lengths: scripts/scan_chains.py
	mkdir -p $(LOW_POWER_CHECKS_DIR)
	python3 scripts/scan_chains.py $(LOW_POWER_INPUT_DIR)/chains.txt $(LOW_POWER_CHECKS_DIR)/chain_lengths.txt
	@lengths="$$(cut -d' ' -f2 $(LOW_POWER_CHECKS_DIR)/chain_lengths.txt | sort -n | tr '\n' ' ')"; \
	if [ "$$lengths" = "$(LOW_POWER_CHAIN_LENGTHS) " ]; then echo "low-power-chain-lengths: $$lengths as wanted"; \
	else echo "low-power-chain-lengths: FAIL: lengths $$lengths, wanted $(LOW_POWER_CHAIN_LENGTHS)"; exit 1; fi

# Signal pins of the layout in release 2.0's order, which is release 1.3's
low-power-pin-order-check: scripts/pin_order.py
	mkdir -p $(LOW_POWER_CHECKS_DIR)/pin_order
	python3 scripts/pin_order.py $(LOW_POWER_INPUT_DIR)/jtp.def $(LOW_POWER_CHECKS_DIR)/pin_order/layout.txt \
		--source "the release 2.1 layout" --expect flow/compact/pin_order.txt

# The check must reject the floorplan before the pin stage, whose order the pin placer chose.
low-power-pin-order-bad: scripts/pin_order.py
	mkdir -p $(LOW_POWER_CHECKS_DIR)/pin_order
	! python3 scripts/pin_order.py $(LOW_POWER_INPUT_DIR)/floorplan/jtp.def $(LOW_POWER_CHECKS_DIR)/pin_order/floorplan.txt \
		--source "the release 2.1 floorplan" --expect flow/compact/pin_order.txt | tee $(LOW_POWER_CHECKS_DIR)/pin_order/bad.log
	grep -q '^pin_order: FAIL: ' $(LOW_POWER_CHECKS_DIR)/pin_order/bad.log

# Floorplan check at the level's utilization target, with the spare rules
low-power-check-floorplan:
	$(low_power_spare_count)
	$(MAKE) --no-print-directory check-floorplan $(LOW_POWER_CHECK_FLAGS) $(LOW_POWER_KEEP)

# Own checks on the release 2.1 layout, each run even when an earlier one fails
# Idle power runs release 1.3's recipe with the level's sources, whose testbench is release 1.3's.
low-power-checks: low-power-check-inputs
	@status=0; results=""; \
	for check in $(LOW_POWER_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(LOW_POWER_CHECK_FLAGS) $(LOW_POWER_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(LOW_POWER_CHECK_FLAGS) $(LOW_POWER_KEEP) \
		CHECKS_DIR=$(LOW_POWER_CHECKS_DIR)/layout SYNTH_DIR=$(LOW_POWER_INPUT_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	printf "\nown checks on the release 2.1 layout:\n$$results"; exit $$status

# Every check of the list must reject its bad input
low-power-checks-bad: low-power-check-inputs
	@status=0; results=""; \
	for check in $(LOW_POWER_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check $(LOW_POWER_CHECK_FLAGS) $(LOW_POWER_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks of release 2.1 on bad inputs:\n$$results"; exit $$status

# The level's floorplan check must reject its own layout against a core one row short
low-power-floorplan-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/core_short.tcl $(SPARE_CELLS_LIST)
	$(low_power_spare_count)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "$@: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(LOW_POWER_CHECKS_DIR)/core_short
	! python3 scripts/check_floorplan.py --floorplan $(LOW_POWER_INPUT_DIR)/floorplan/jtp.def \
		--placed $(LOW_POWER_INPUT_DIR)/jtp.def --chains $(LOW_POWER_INPUT_DIR)/chains.txt --tech $(TECH_DIR)/tech.tcl \
		$(FLOORPLAN_SPARE_FLAGS) --level-settings=tests/cases/check_floorplan_bad/core_short.tcl | tee $(LOW_POWER_CHECKS_DIR)/core_short/check.log
	diff <(grep '^FAIL' $(LOW_POWER_CHECKS_DIR)/core_short/check.log | cut -d: -f1) \
		tests/cases/check_floorplan_bad/expected_core_short.txt
	@echo "low-power-floorplan-bad: the layout rejected against a core one row short, with the expected item"

# Run the level's floorplan check on a DEF that it must reject: $(call low_power_spare_reject,CASE)
define low_power_spare_reject
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(SPARE_BAD_DIR)/$(1).def \
		--chains $(FLOORPLAN_CHAINS) --tech $(TECH_DIR)/tech.tcl $(FLOORPLAN_SPARE_FLAGS) | tee $(SPARE_BAD_DIR)/$(1).log
	diff <(grep '^FAIL' $(SPARE_BAD_DIR)/$(1).log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_$(1).txt
endef

# The spare rules must fail on a layout with one spare input off its tie net, and on one without a group
low-power-floorplan-spares-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/untie_spare.py \
		tests/cases/check_floorplan_bad/drop_group.py $(SPARE_CELLS_LIST)
	$(low_power_spare_count)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "$@: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/check_floorplan_bad/untie_spare.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/untie_spare.def
	$(call low_power_spare_reject,untie_spare)
	python3 tests/cases/check_floorplan_bad/drop_group.py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/drop_group.def \
		$(LOW_POWER_DROP_GROUP)
	$(call low_power_spare_reject,drop_group)
	@echo "$@: both layouts rejected with the expected items"

# Floorplan check of the placement with its spare groups, for CI
# The spare list is read from a copy of the database named jtp.odb, which is the name that scripts/spare_cells.tcl reads.
LOW_POWER_CI_PAIRS = $(LOW_POWER_SPARE_DIR)/jtp_placed.def:jtp_placed.def $(LOW_POWER_SPARE_DIR)/jtp_placed.odb:database/jtp.odb \
	$(LOW_POWER_SPARE_DIR)/chains.txt:chains.txt $(LOW_POWER_FLOORPLAN_DIR)/jtp.def:floorplan/jtp.def
LOW_POWER_CI_FLAGS = CHECKS_DIR=$(LOW_POWER_CI_DIR) CHECK_FINAL_DIR=$(LOW_POWER_CI_DIR)/database \
	FLOORPLAN_DIR=$(LOW_POWER_CI_DIR)/floorplan FLOORPLAN_PLACED=$(LOW_POWER_CI_DIR)/jtp_placed.def \
	FLOORPLAN_CHAINS=$(LOW_POWER_CI_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(call low_power_floorplan_flags,$(LOW_POWER_CI_DIR)/spares/cells.txt)"
LOW_POWER_CI_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) \
	$(addprefix $(LOW_POWER_CI_DIR)/floorplan/,jtp.odb jtp.def jtp.v))

low-power-floorplan-ci:
	$(low_power_spare_count)
	$(call low_power_copy,$@,$(LOW_POWER_CI_PAIRS),$(LOW_POWER_CI_DIR))
	$(MAKE) --no-print-directory check-floorplan $(LOW_POWER_CI_FLAGS) $(LOW_POWER_CI_KEEP)

# Both correlation figures on the release 2.1 layout, after its sign-off has extracted it
low-power-correlation:
	@for file in $(LOW_POWER_ROUTE_DIR)/jtp_global.odb $(LOW_POWER_FINAL_DIR)/jtp.odb $(LOW_POWER_FINAL_DIR)/jtp.def \
			$(LOW_POWER_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(LOW_POWER_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef; do \
		test -f $$file || { echo "low-power-correlation: FAIL: no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory correlation RC_DIR=$(LOW_POWER_RC_DIR) RC_SLACK_SCRIPT=flow/level_stage.tcl \
		RC_SLACK_ENV="LEVEL_SETTINGS=$(LOW_POWER_SETTINGS) LEVEL_STAGE=scripts/slack_correlation.tcl" RC_RUN="the release 2.1 layout in $(LOW_POWER_FINAL_DIR)" \
		LIBERTY_DIR=$(LOW_POWER_RC_DIR)/liberty RC_GLOBAL_DB=$(LOW_POWER_ROUTE_DIR)/jtp_global.odb \
		RC_ROUTED_DB=$(LOW_POWER_FINAL_DIR)/jtp.odb RC_ROUTED_DEF=$(LOW_POWER_FINAL_DIR)/jtp.def \
		RC_SLOW_SPEF=$(LOW_POWER_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		RC_FAST_SPEF=$(LOW_POWER_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# Idle against full-load power with the level's RTL, by release 1.3's recipe
low-power-idle-power:
	$(MAKE) --no-print-directory eco3-idle-power ECO3_SRC=$(LOW_POWER_SRC)

# Enable slack of the level's new clock gates and of those that synthesis inferred, after sign-off has extracted it
LOW_POWER_NEW_GATES = u_spreader.g_slot*u_slot_gate.u_cell u_spreader.u_chip_gate.u_cell u_spreader.u_symbol_*_gate.u_cell \
	clockgate*
.PHONY: low-power-gate-enables
low-power-gate-enables: scripts/gate_enables.tcl
	test -f $(LOW_POWER_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
	GATE_DATABASE=$(LOW_POWER_FINAL_DIR)/jtp.odb GATE_SLOW_SPEF=$(LOW_POWER_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		GATE_PATTERNS="$(LOW_POWER_NEW_GATES)" LIBERTY_DIR=$(LOW_POWER_CHECKS_DIR)/gate_liberty \
		$(PNR) $(PNR_FLAGS) -exit scripts/gate_enables.tcl 2>&1 | tee $(LOW_POWER_DIR)/gate_enables.log
	test "$$(grep -c '^gate_enables: ' $(LOW_POWER_DIR)/gate_enables.log)" = 15
