# Own checks of release 1.3

ECO3_FINAL_DIR ?= $(ECO3_DIR)/final
ECO3_CHECKS_DIR ?= $(ECO3_DIR)/checks
ECO3_CHAINS ?= $(ECO3_DIR)/chains.txt
ECO3_SPARES_USED ?= $(ECO3_DIR)/reports/spares_used.txt
ECO3_RTL = $(sort $(wildcard $(ECO3_DIR)/src/rtl/*.v))
ECO3_CHAIN_LENGTHS ?= 968 968 968 968 968 968 969 969
ECO3_SIGNOFF_PARASITICS ?= build/signoff/jtp_eco3/parasitics
ECO3_RC_DIR ?= $(ECO3_DIR)/rc

# Copies of the release files, which every check reads
# The checks take a quarter of an hour, and a fix that is run again meanwhile must not leave them reading two versions.
ECO3_INPUT_DIR = $(ECO3_CHECKS_DIR)/inputs
ECO3_LAYOUT_FILES = $(addprefix $(ECO3_FINAL_DIR)/,jtp.def jtp.v jtp.odb jtp.spef)
ECO3_INPUT_FILES = $(addprefix $(ECO3_INPUT_DIR)/,jtp.def jtp.v jtp.odb jtp.spef jtp_placed.v chains.txt \
	spares_used.txt synth/jtp.v)

ECO3_FLOORPLAN_SPARE_FLAGS = --spare-groups=$(ECO2_SPARE_GROUPS) --spare-radius=$(ECO2_SPARE_RADIUS) \
	--spare-cells=$(ECO3_CHECKS_DIR)/spares/cells.txt --spare-used=$(ECO3_INPUT_DIR)/spares_used.txt
ECO3_CHECK_FLAGS = CHECKS_DIR=$(ECO3_CHECKS_DIR) CHECK_PLACE_DIR=$(ECO3_INPUT_DIR) CHECK_FINAL_DIR=$(ECO3_INPUT_DIR) \
	SYNTH_DIR=$(ECO3_INPUT_DIR)/synth RTL_FILES="$(ECO3_RTL)" \
	GATING_NETLIST=$(ECO3_INPUT_DIR)/jtp.v \
	POWER_NETLIST_IN=$(ECO3_INPUT_DIR)/jtp.v POWER_DEF_IN=$(ECO3_INPUT_DIR)/jtp.def \
	POWER_SPEF_IN=$(ECO3_INPUT_DIR)/jtp.spef CLOCK_CHECK_DIR=$(ECO3_CHECKS_DIR)/clock \
	FLOORPLAN_PLACED=$(ECO3_INPUT_DIR)/jtp.def FLOORPLAN_CHAINS=$(ECO3_INPUT_DIR)/chains.txt \
	FLOORPLAN_SPARE_FLAGS="$(ECO3_FLOORPLAN_SPARE_FLAGS)"

# Files that the checks' make calls must take as they are
# The floorplan check names the placement as a prerequisite, and the netlist checks name the synthesized netlist, whose
# rule would synthesize into the copy. Marked old, neither is remade, whatever their stamps say.
ECO3_KEEP = $(addprefix -o ,$(FLOORPLAN_OUTPUTS) $(PLACE_OUTPUTS) $(ECO3_INPUT_FILES))

ECO3_CHECKS = check-xprop check-scan eco3-chain-lengths check-gating eco3-idle-power check-floorplan check-clock-tree
ECO3_CHECKS_BAD = check-floorplan-spares-used-bad check-floorplan-spares-bad eco3-lost-bad

.PHONY: eco3-check-inputs eco3-chain-lengths eco3-checks eco3-checks-bad eco3-digest eco3-digest-bad \
	check-floorplan-spares-used-bad eco3-correlation eco3-idle-power

# Copy the release files, none of which is a prerequisite, so that no check sets off a rebuild of the layout
# Each copy is renamed into place, so that a reader of the last copy keeps its file.
eco3-check-inputs:
	@for file in $(ECO3_LAYOUT_FILES) $(ECO3_CHAINS) $(ECO3_SPARES_USED) $(ECO3_SYNTH_DIR)/jtp.v; do \
		test -f $$file || { echo "eco3-check-inputs: FAIL: no $$file"; exit 1; }; \
	done
	mkdir -p $(ECO3_INPUT_DIR)/synth
	@for pair in $(foreach file,$(ECO3_LAYOUT_FILES),$(file):$(notdir $(file))) $(ECO3_FINAL_DIR)/jtp.v:jtp_placed.v \
			$(ECO3_CHAINS):chains.txt $(ECO3_SPARES_USED):spares_used.txt $(ECO3_SYNTH_DIR)/jtp.v:synth/jtp.v; do \
		source=$${pair%%:*}; target=$(ECO3_INPUT_DIR)/$${pair#*:}; \
		cp $$source $$target.new && mv $$target.new $$target || exit 1; \
		echo "eco3-check-inputs: $$source copied to $$target"; \
	done

# Chain lengths of the new order
eco3-chain-lengths: scripts/scan_chains.py
	python3 scripts/scan_chains.py $(ECO3_INPUT_DIR)/chains.txt $(ECO3_CHECKS_DIR)/chain_lengths.txt
	@lengths="$$(cut -d' ' -f2 $(ECO3_CHECKS_DIR)/chain_lengths.txt | sort -n | tr '\n' ' ')"; \
	if [ "$$lengths" = "$(ECO3_CHAIN_LENGTHS) " ]; then echo "eco3-chain-lengths: $$lengths as wanted"; \
	else echo "eco3-chain-lengths: FAIL: lengths $$lengths, wanted $(ECO3_CHAIN_LENGTHS)"; exit 1; fi

# Own checks on the release 1.3 layout, each run even when an earlier one fails
eco3-checks: eco3-check-inputs
	@status=0; results=""; \
	for check in $(ECO3_CHECKS); do \
		if $(MAKE) --no-print-directory $$check $(ECO3_CHECK_FLAGS) $(ECO3_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory check-xprop $(ECO3_CHECK_FLAGS) $(ECO3_KEEP) CHECKS_DIR=$(ECO3_CHECKS_DIR)/layout \
		SYNTH_DIR=$(ECO3_INPUT_DIR); \
	then results="$${results}check-xprop on the layout netlist pass\n"; \
	else results="$${results}check-xprop on the layout netlist FAIL\n"; status=1; fi; \
	if $(MAKE) --no-print-directory eco3-digest ECO3_FINAL_DIR=$(ECO3_INPUT_DIR); then results="$${results}eco3-digest pass\n"; \
	else results="$${results}eco3-digest FAIL\n"; status=1; fi; \
	printf "\nown checks on the release 1.3 layout:\n$$results"; exit $$status

# Every check of the list must reject its bad input
eco3-checks-bad: eco3-check-inputs
	@status=0; results=""; \
	for check in $(ECO3_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check $(ECO3_CHECK_FLAGS) $(ECO3_KEEP); then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	if $(MAKE) --no-print-directory eco3-digest-bad ECO3_FINAL_DIR=$(ECO3_INPUT_DIR); then results="$${results}eco3-digest-bad pass\n"; \
	else results="$${results}eco3-digest-bad FAIL\n"; status=1; fi; \
	printf "\nown checks of release 1.3 on bad inputs:\n$$results"; exit $$status

# Run the spare rules on a used-spare list or a layout that they must reject: $(call spare_used_reject,CASE,DEF,LIST)
SPARE_USED_LIST = $(patsubst --spare-used=%,%,$(filter --spare-used=%,$(FLOORPLAN_SPARE_FLAGS)))

define spare_used_reject
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(2) --chains $(FLOORPLAN_CHAINS) \
		--tech $(TECH_DIR)/tech.tcl $(filter-out --spare-used=%,$(FLOORPLAN_SPARE_FLAGS)) --spare-used=$(3) \
		| tee $(SPARE_BAD_DIR)/$(1).log
	diff <(grep '^FAIL' $(SPARE_BAD_DIR)/$(1).log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_$(1).txt
endef

# The spare rules must fail on a list that leaves out a used spare, and on a layout with a listed input still tied.
check-floorplan-spares-used-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/drop_used_spare.py \
		tests/cases/check_floorplan_bad/retie_used_spare.py $(SPARE_CELLS_LIST)
	@test -n "$(SPARE_USED_LIST)" || \
		{ echo "check-floorplan-spares-used-bad: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-used="; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/cases/check_floorplan_bad/drop_used_spare.py $(SPARE_USED_LIST) $(SPARE_BAD_DIR)/drop_used_spare.txt
	$(call spare_used_reject,drop_used_spare,$(FLOORPLAN_PLACED),$(SPARE_BAD_DIR)/drop_used_spare.txt)
	python3 tests/cases/check_floorplan_bad/retie_used_spare.py $(FLOORPLAN_PLACED) $(SPARE_USED_LIST) \
		$(SPARE_BAD_DIR)/retie_used_spare.def
	$(call spare_used_reject,retie_used_spare,$(SPARE_BAD_DIR)/retie_used_spare.def,$(SPARE_USED_LIST))
	@echo "check-floorplan-spares-used-bad: the list and the layout rejected with the expected items"

# Cells and fill of the fixed layout against release 1.2's committed digest
eco3-digest: scripts/base_digest.py
	@test -f $(ECO3_FINAL_DIR)/jtp.def || { echo "eco3-digest: FAIL: no layout $(ECO3_FINAL_DIR)/jtp.def"; exit 1; }
	python3 scripts/base_digest.py $(ECO3_FINAL_DIR)/jtp.def --expect $(ECO2_DIGEST)

# The comparison must fail on the fixed layout with one filler cell moved by a site.
eco3-digest-bad: scripts/base_digest.py tests/cases/base_digest_bad/move_fill.py
	@test -f $(ECO3_FINAL_DIR)/jtp.def || { echo "eco3-digest-bad: FAIL: no layout $(ECO3_FINAL_DIR)/jtp.def"; exit 1; }
	mkdir -p $(ECO3_CHECKS_DIR)/digest_bad
	python3 tests/cases/base_digest_bad/move_fill.py $(ECO3_FINAL_DIR)/jtp.def $(ECO3_CHECKS_DIR)/digest_bad/jtp.def
	! python3 scripts/base_digest.py $(ECO3_CHECKS_DIR)/digest_bad/jtp.def --expect $(ECO2_DIGEST) \
		| tee $(ECO3_CHECKS_DIR)/digest_bad/check.log
	grep -q '^base_digest: FAIL: the layout differs from the released one' $(ECO3_CHECKS_DIR)/digest_bad/check.log

# Both correlation figures on the release 1.3 layout, after its sign-off has extracted it
# The estimate reads the fix's routed database, ahead of the final stage, as release 1.2's reads its ECO's.
eco3-correlation:
	@for file in $(ECO3_DIR)/jtp_eco.odb $(ECO3_FINAL_DIR)/jtp.odb $(ECO3_FINAL_DIR)/jtp.def \
			$(ECO3_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(ECO3_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef; do \
		test -f $$file || { echo "eco3-correlation: FAIL: no $$file"; exit 1; }; \
	done
	$(MAKE) --no-print-directory correlation RC_DIR=$(ECO3_RC_DIR) RC_RUN="the release 1.3 layout in $(ECO3_FINAL_DIR)" \
		RC_GLOBAL_DB=$(ECO3_DIR)/jtp_eco.odb RC_ROUTED_DB=$(ECO3_FINAL_DIR)/jtp.odb \
		RC_ROUTED_DEF=$(ECO3_FINAL_DIR)/jtp.def RC_SLOW_SPEF=$(ECO3_SIGNOFF_PARASITICS)/slow_1p08V_125C.spef \
		RC_FAST_SPEF=$(ECO3_SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# Idle against full-load power of the release 1.3 layout, with the release 1.3 testbench and RTL
# The check of release 1.0 runs release 1.0's testbench, which stops on the revision that INFO now reads, so this copy
# of its recipe takes both from the release 1.3 sources.
ECO3_POWER_DIR = $(CHECKS_DIR)/power

define eco3_power_activity
	@echo "eco3-idle-power: $(1) run on the RTL"
	@$(SIM_RUN) --top jtp_tb $(ECO3_SRC)/tb/jtp_tb.sv $(ECO3_POWER_DIR)/rtl/*.v $(SIM_MODELS) +test=$(1) \
		> $(ECO3_POWER_DIR)/$(1)_rtl.log 2>&1; \
		echo "exit $$?" >> $(ECO3_POWER_DIR)/$(1)_rtl.log; grep '^FIGURE\|^BENCH\|ERROR\|^exit' $(ECO3_POWER_DIR)/$(1)_rtl.log
	python3 scripts/idle_power.py window $(ECO3_POWER_DIR)/$(1)_rtl.log $(2) $(3) \
		--module $(ECO3_POWER_DIR)/$(1)_window.sv --start-file $(ECO3_POWER_DIR)/$(1)_window.from
	@echo "eco3-idle-power: $(1) run on the layout netlist"
	@$(SIM_NETLIST_RUN) --top jtp_tb --top jtp_power_window $(ECO3_SRC)/tb/jtp_tb.sv $(ECO3_POWER_DIR)/$(1)_window.sv \
		$(ECO3_POWER_DIR)/layout.v $(SIM_MODELS) +test=$(1) --activity $(ECO3_POWER_DIR)/$(1).saif \
		--activity-scope jtp_tb.dut --activity-from $$(cat $(ECO3_POWER_DIR)/$(1)_window.from) \
		> $(ECO3_POWER_DIR)/$(1)_netlist.log 2>&1; status=$$?; tail -n 6 $(ECO3_POWER_DIR)/$(1)_netlist.log; \
	if [ $$status -ne 0 ] || ! grep -q '^power window: .*run stopped$$' $(ECO3_POWER_DIR)/$(1)_netlist.log; then \
		echo "FAIL: $(ECO3_POWER_DIR)/$(1)_netlist.log (exit $$status)"; exit 1; fi
	python3 scripts/idle_power.py match $(ECO3_POWER_DIR)/$(1)_rtl.log $(ECO3_POWER_DIR)/$(1)_netlist.log $(2) $(3)
	python3 scripts/idle_power.py pins $(ECO3_POWER_DIR)/layout.v $(ECO3_POWER_DIR)/$(1).saif \
		$(ECO3_POWER_DIR)/$(1)_pins.saif --liberty $(PIN_LIBERTY)
endef

eco3-idle-power: scripts/idle_power.py scripts/idle_power.tcl scripts/gated_flops.py
	@for file in $(ECO3_SRC)/tb/jtp_tb.sv $(POWER_NETLIST_IN) $(POWER_DEF_IN) $(POWER_SPEF_IN); do \
		test -f $$file || { echo "eco3-idle-power: FAIL: no $$file"; exit 1; }; \
	done
	rm -rf $(ECO3_POWER_DIR)/rtl
	mkdir -p $(ECO3_POWER_DIR)/rtl
	cp $(ECO3_SRC)/rtl/*.v $(ECO3_POWER_DIR)/rtl/
	cp $(POWER_NETLIST_IN) $(ECO3_POWER_DIR)/layout.v
	cp $(POWER_DEF_IN) $(ECO3_POWER_DIR)/layout.def
	cp $(POWER_SPEF_IN) $(ECO3_POWER_DIR)/layout.spef
	$(call eco3_power_activity,idle,idle_start_ns,idle_end_ns)
	$(call eco3_power_activity,workload,load_start_ns,load_end_ns)
	@status=0; \
	POWER_DEF=$(ECO3_POWER_DIR)/layout.def POWER_SPEF=$(ECO3_POWER_DIR)/layout.spef \
		POWER_IDLE_SAIF=$(ECO3_POWER_DIR)/idle_pins.saif \
		POWER_LOAD_SAIF=$(ECO3_POWER_DIR)/workload_pins.saif POWER_REPORT_DIR=$(ECO3_POWER_DIR) \
		timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/idle_power.tcl 2>&1 | tee $(ECO3_POWER_DIR)/power.log || status=1; \
	for run in idle workload; do \
		grep -qx 'BENCH PASS' $(ECO3_POWER_DIR)/$${run}_rtl.log || \
			{ echo "eco3-idle-power: FAIL: the $$run run of the testbench fails on the RTL"; status=1; }; \
	done; \
	exit $$status
