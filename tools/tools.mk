# Tools of the flow

SYNTH ?= gatesyn
PNR ?= laypnr
PNR_FLAGS ?=
VIEWER ?= openroad
SIMULATOR ?= poppy

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
TECH_DIR ?= build/tech
SYNTH_DIR ?= build/synth
EQCHECK_NETLIST ?= build/place/jtp_placed.v

# The router's first pass ends short of tracks on some gcell edges without this option.
GLOBAL_ROUTE_ARGS ?= -keep_to_tracks

# The router's own bounds on the clock tree's skew and leaf slew; the values stay in the flow.
CTS_SKEW_OPTION ?= -max_skew
CTS_SLEW_OPTION ?= -max_slew

export TECH_DIR SYNTH_DIR EQCHECK_NETLIST GLOBAL_ROUTE_ARGS CTS_SKEW_OPTION CTS_SLEW_OPTION

.PHONY: tech synth eqcheck equivalence

# Technology set-up
$(TECH_DIR)/tech.tcl: flow/tech_setup.tcl
	tclsh flow/tech_setup.tcl $(TECH_DIR)

tech: $(TECH_DIR)/tech.tcl

# Synthesis
$(SYNTH_DIR)/jtp.v: tools/synth.tcl constraints/jtp_func.sdc $(TECH_DIR)/tech.tcl $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	{ $(SYNTH) tools/synth.tcl 2>&1; echo $$? > $(SYNTH_DIR)/status; } | tee $(SYNTH_DIR)/synth.log
	test "$$(cat $(SYNTH_DIR)/status)" = 0

synth: $(SYNTH_DIR)/jtp.v

# Equivalence of the placed, scanned netlist with the RTL
eqcheck: $(EQCHECK_NETLIST) $(SYNTH_DIR)/jtp.v
	EQCHECK_HINTS=$(SYNTH_DIR)/hints tclsh tools/eqcheck.tcl

# Tool-neutral name of the equivalence step
equivalence: eqcheck

# ---------------------------------------------------------------------------
# Own checks: reset values, scan shift, gated flops and idle power
# ---------------------------------------------------------------------------

CHECKS_DIR ?= build/checks
CHECK_PLACE_DIR ?= build/place
CHECK_TIMEOUT ?= 1800
GATING_NETLIST ?= $(SYNTH_DIR)/jtp.v
# The idle ratio is read on the routed layout with its typical-corner extraction, the sign-off's power corner.
POWER_NETLIST_IN ?= $(FINAL_DIR)/jtp.v
POWER_DEF_IN ?= $(FINAL_DIR)/jtp.def
POWER_SPEF_IN ?= $(FINAL_DIR)/jtp.spef

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_MEMORIES = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach memory,$(KIT_MEMORIES),$(KIT_REF)/sg13g2_sram/verilog/$(memory).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_RUN = timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads 4 --build-threads 4 -DFUNCTIONAL --timescale 1ns/1ps
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify
PIN_LIBERTY = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB)/$(memory)_slow_1p08V_125C.lib)
POWER_LIBERTY = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach memory,$(KIT_MEMORIES),$(KIT_LIB)/$(memory)_typ_1p20V_25C.lib)

OWN_CHECKS = check-xprop check-scan check-gating check-idle-power check-floorplan check-clock-tree mutant-gate mutant-proofs
OWN_CHECKS_BAD = check-xprop-bad check-scan-bad check-gating-bad check-idle-power-bad check-floorplan-bad check-clock-tree-bad mutant-gate-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# Run a simulation and require a line of its log: $(call sim_check,LOG,PATTERN,COMMAND)
define sim_check
	$(3) > $(1) 2>&1; status=$$?; tail -n 14 $(1); \
	if [ $$status -ne 0 ] || ! grep -q '$(2)' $(1); then echo "FAIL: $(1) (exit $$status)"; exit 1; fi
endef

# Run a simulation that must fail: $(call sim_reject,LOG,PATTERN,COMMAND)
define sim_reject
	$(3) > $(1) 2>&1; status=$$?; tail -n 14 $(1); \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(1); then echo "FAIL: $(1) was not rejected (exit $$status)"; exit 1; fi
endef

# Reset values on the RTL and the synthesized netlist
check-xprop: tb/xprop_tb.sv $(RTL_FILES) $(SYNTH_DIR)/jtp.v
	@mkdir -p $(CHECKS_DIR)/xprop
	@echo "check-xprop: RTL"
	@$(call sim_check,$(CHECKS_DIR)/xprop/rtl.log,^XPROP PASS$$,$(SIM_RUN) --top jtp_xprop_tb tb/xprop_tb.sv $(RTL_FILES) $(SIM_MODELS))
	@echo "check-xprop: $(SYNTH_DIR)/jtp.v"
	@$(call sim_check,$(CHECKS_DIR)/xprop/synth.log,^XPROP PASS$$,$(SIM_NETLIST_RUN) --top jtp_xprop_tb tb/xprop_tb.sv $(SYNTH_DIR)/jtp.v $(SIM_MODELS))

check-xprop-bad: tb/xprop_tb.sv $(RTL_FILES) $(SYNTH_DIR)/jtp.v
	@mkdir -p $(CHECKS_DIR)/xprop_bad
	python3 tests/cases/xprop_bad/drop_reset.py rtl $(CHECKS_DIR)/xprop_bad/rtl
	@$(call sim_reject,$(CHECKS_DIR)/xprop_bad/rtl.log,^XPROP FAIL$$,$(SIM_RUN) --top jtp_xprop_tb tb/xprop_tb.sv $(CHECKS_DIR)/xprop_bad/rtl/*.v $(SIM_MODELS))
	python3 tests/cases/xprop_bad/drop_reset.py $(SYNTH_DIR)/jtp.v $(CHECKS_DIR)/xprop_bad/jtp.v
	@$(call sim_reject,$(CHECKS_DIR)/xprop_bad/synth.log,^XPROP FAIL$$,$(SIM_NETLIST_RUN) --top jtp_xprop_tb tb/xprop_tb.sv $(CHECKS_DIR)/xprop_bad/jtp.v $(SIM_MODELS))

# Shift through every chain of the stitched netlist
check-scan: tb/scan_shift_tb.sv scripts/scan_chains.py $(CHECK_PLACE_DIR)/jtp_placed.v $(CHECK_PLACE_DIR)/chains.txt
	@mkdir -p $(CHECKS_DIR)/scan
	cp $(CHECK_PLACE_DIR)/jtp_placed.v $(CHECK_PLACE_DIR)/chains.txt $(CHECKS_DIR)/scan/
	python3 scripts/scan_chains.py $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/scan/lengths.txt --netlist $(CHECKS_DIR)/scan/jtp_placed.v
	@$(call sim_check,$(CHECKS_DIR)/scan/shift.log,^SCAN PASS$$,$(SIM_NETLIST_RUN) --top jtp_scan_shift_tb tb/scan_shift_tb.sv $(CHECKS_DIR)/scan/jtp_placed.v $(SIM_MODELS) +lengths=$(CHECKS_DIR)/scan/lengths.txt)

check-scan-bad: tb/scan_shift_tb.sv scripts/scan_chains.py $(CHECK_PLACE_DIR)/jtp_placed.v $(CHECK_PLACE_DIR)/chains.txt
	@mkdir -p $(CHECKS_DIR)/scan_bad
	cp $(CHECK_PLACE_DIR)/jtp_placed.v $(CHECK_PLACE_DIR)/chains.txt $(CHECKS_DIR)/scan_bad/
	python3 scripts/scan_chains.py $(CHECKS_DIR)/scan_bad/chains.txt $(CHECKS_DIR)/scan_bad/lengths.txt
	python3 tests/cases/scan_bad/skip_flop.py $(CHECKS_DIR)/scan_bad/jtp_placed.v $(CHECKS_DIR)/scan_bad/chains.txt $(CHECKS_DIR)/scan_bad/skipped.v
	@$(call sim_reject,$(CHECKS_DIR)/scan_bad/shift.log,^SCAN FAIL$$,$(SIM_NETLIST_RUN) --top jtp_scan_shift_tb tb/scan_shift_tb.sv $(CHECKS_DIR)/scan_bad/skipped.v $(SIM_MODELS) +lengths=$(CHECKS_DIR)/scan_bad/lengths.txt)
	grep -q '^scan: chain 3 .*MISS$$' $(CHECKS_DIR)/scan_bad/shift.log

# Flops behind clock gates
check-gating: scripts/gated_flops.py $(GATING_NETLIST)
	@mkdir -p $(CHECKS_DIR)/gating
	python3 scripts/gated_flops.py $(GATING_NETLIST) --liberty $(PIN_LIBERTY) --report $(CHECKS_DIR)/gating/report.txt

check-gating-bad: scripts/gated_flops.py
	@mkdir -p $(CHECKS_DIR)/gating_bad
	! python3 scripts/gated_flops.py tests/cases/gated_flops_bad/low_share.v --liberty $(PIN_LIBERTY) | tee $(CHECKS_DIR)/gating_bad/low_share.log
	grep -q 'core flops gated 75.0%, target at least 90%: MISS' $(CHECKS_DIR)/gating_bad/low_share.log
	! python3 scripts/gated_flops.py tests/cases/gated_flops_bad/unreadable.v --liberty $(PIN_LIBERTY) | tee $(CHECKS_DIR)/gating_bad/unreadable.log
	grep -q 'FAIL: .*cannot read' $(CHECKS_DIR)/gating_bad/unreadable.log

# Activity of one testbench run on the layout netlist: $(call power_activity,RUN,START FIGURE,END FIGURE)
# The RTL run gives the window, and the netlist run stops at its end, because the simulator records activity from a start time to the end of the run.
define power_activity
	@echo "check-idle-power: $(1) run on the RTL"
	@$(SIM_RUN) --top jtp_tb tb/jtp_tb.sv $(CHECKS_DIR)/power/rtl/*.v $(SIM_MODELS) +test=$(1) > $(CHECKS_DIR)/power/$(1)_rtl.log 2>&1; \
		echo "exit $$?" >> $(CHECKS_DIR)/power/$(1)_rtl.log; grep '^FIGURE\|^BENCH\|ERROR\|^exit' $(CHECKS_DIR)/power/$(1)_rtl.log
	python3 scripts/idle_power.py window $(CHECKS_DIR)/power/$(1)_rtl.log $(2) $(3) \
		--module $(CHECKS_DIR)/power/$(1)_window.sv --start-file $(CHECKS_DIR)/power/$(1)_window.from
	@echo "check-idle-power: $(1) run on the layout netlist"
	@$(SIM_NETLIST_RUN) --top jtp_tb --top jtp_power_window tb/jtp_tb.sv $(CHECKS_DIR)/power/$(1)_window.sv \
		$(CHECKS_DIR)/power/layout.v $(SIM_MODELS) +test=$(1) --activity $(CHECKS_DIR)/power/$(1).saif \
		--activity-scope jtp_tb.dut --activity-from $$(cat $(CHECKS_DIR)/power/$(1)_window.from) \
		> $(CHECKS_DIR)/power/$(1)_netlist.log 2>&1; status=$$?; tail -n 6 $(CHECKS_DIR)/power/$(1)_netlist.log; \
	if [ $$status -ne 0 ] || ! grep -q '^power window: .*run stopped$$' $(CHECKS_DIR)/power/$(1)_netlist.log; then \
		echo "FAIL: $(CHECKS_DIR)/power/$(1)_netlist.log (exit $$status)"; exit 1; fi
	python3 scripts/idle_power.py match $(CHECKS_DIR)/power/$(1)_rtl.log $(CHECKS_DIR)/power/$(1)_netlist.log $(2) $(3)
	python3 scripts/idle_power.py pins $(CHECKS_DIR)/power/layout.v $(CHECKS_DIR)/power/$(1).saif \
		$(CHECKS_DIR)/power/$(1)_pins.saif --liberty $(PIN_LIBERTY)
endef

# Idle against full-load power on the routed netlist with its parasitics
# The RTL and the layout are copied first, so that edits or a placement run during the check cannot mix two versions.
check-idle-power: tb/jtp_tb.sv $(RTL_FILES) scripts/idle_power.py scripts/idle_power.tcl scripts/gated_flops.py \
		$(POWER_NETLIST_IN) $(POWER_DEF_IN) $(POWER_SPEF_IN)
	@mkdir -p $(CHECKS_DIR)/power
	rm -rf $(CHECKS_DIR)/power/rtl
	mkdir -p $(CHECKS_DIR)/power/rtl
	cp rtl/*.v $(CHECKS_DIR)/power/rtl/
	cp $(POWER_NETLIST_IN) $(CHECKS_DIR)/power/layout.v
	cp $(POWER_DEF_IN) $(CHECKS_DIR)/power/layout.def
	rm -f $(CHECKS_DIR)/power/layout.spef
	$(if $(POWER_SPEF_IN),cp $(POWER_SPEF_IN) $(CHECKS_DIR)/power/layout.spef)
	$(call power_activity,idle,idle_start_ns,idle_end_ns)
	$(call power_activity,workload,load_start_ns,load_end_ns)
	@status=0; \
	POWER_DEF=$(CHECKS_DIR)/power/layout.def POWER_SPEF=$(if $(POWER_SPEF_IN),$(CHECKS_DIR)/power/layout.spef) \
		POWER_IDLE_SAIF=$(CHECKS_DIR)/power/idle_pins.saif \
		POWER_LOAD_SAIF=$(CHECKS_DIR)/power/workload_pins.saif POWER_REPORT_DIR=$(CHECKS_DIR)/power \
		timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/idle_power.tcl 2>&1 | tee $(CHECKS_DIR)/power/power.log || status=1; \
	for run in idle workload; do \
		grep -qx 'BENCH PASS' $(CHECKS_DIR)/power/$${run}_rtl.log || \
			{ echo "check-idle-power: FAIL: the $$run run of the testbench fails on the RTL"; status=1; }; \
	done; \
	exit $$status

check-idle-power-bad:
	@test -f $(CHECKS_DIR)/power/idle.saif -a -f $(CHECKS_DIR)/power/workload_pins.saif -a -f $(CHECKS_DIR)/power/layout.def || \
		{ echo "FAIL: run check-idle-power first for its activity files"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/power_bad
	python3 tests/cases/idle_power_bad/open_gates.py $(CHECKS_DIR)/power/layout.v $(CHECKS_DIR)/power/idle.saif \
		$(CHECKS_DIR)/power_bad/idle.saif
	python3 scripts/idle_power.py pins $(CHECKS_DIR)/power/layout.v $(CHECKS_DIR)/power_bad/idle.saif \
		$(CHECKS_DIR)/power_bad/idle_pins.saif --liberty $(PIN_LIBERTY)
	! POWER_DEF=$(CHECKS_DIR)/power/layout.def POWER_IDLE_SAIF=$(CHECKS_DIR)/power_bad/idle_pins.saif \
		POWER_LOAD_SAIF=$(CHECKS_DIR)/power/workload_pins.saif POWER_REPORT_DIR=$(CHECKS_DIR)/power_bad \
		timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/idle_power.tcl 2>&1 | tee $(CHECKS_DIR)/power_bad/power.log
	grep -q '^idle_power: idle .*: MISS$$' $(CHECKS_DIR)/power_bad/power.log

# Every own check, each run even when an earlier one fails
# Insertion delay and skew of clk at each corner, one run a corner
CHECK_FINAL_DIR ?= build/final
CLOCK_CHECK_DIR ?= $(CHECKS_DIR)/clock

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree: scripts/clock_tree.tcl scripts/clock_tree.py $(CHECK_FINAL_DIR)/jtp.odb $(CHECK_FINAL_DIR)/jtp.spef
	mkdir -p $(CLOCK_CHECK_DIR)
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner FINAL_DIR=$(CHECK_FINAL_DIR) CLOCK_SINKS=$(CLOCK_CHECK_DIR)/sinks_$$corner.txt \
			timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/clock_tree.tcl > $(CLOCK_CHECK_DIR)/$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/clock_tree.py $(CLOCK_CHECK_DIR)/sinks_slow.txt $(CLOCK_CHECK_DIR)/sinks_fast.txt | tee $(CLOCK_CHECK_DIR)/report.txt

# The check must reject sink lists with 0.7 ns of skew.
check-clock-tree-bad: scripts/clock_tree.py tests/cases/clock_tree_bad/make_sinks.py
	mkdir -p $(CHECKS_DIR)/clock_bad
	python3 tests/cases/clock_tree_bad/make_sinks.py $(CHECKS_DIR)/clock_bad
	! python3 scripts/clock_tree.py $(CHECKS_DIR)/clock_bad/sinks_slow.txt $(CHECKS_DIR)/clock_bad/sinks_fast.txt

own-checks:
	@status=0; results=""; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then results="$$results$$check pass\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks:\n$$results"; exit $$status

own-checks-bad:
	@status=0; results=""; \
	for check in $(OWN_CHECKS_BAD); do \
		if $(MAKE) --no-print-directory $$check; then results="$$results$$check rejected its bad input\n"; \
		else results="$$results$$check FAIL\n"; status=1; fi; \
	done; \
	printf "\nown checks on bad inputs:\n$$results"; exit $$status

# ---------------------------------------------------------------------------
# Mutants: the response gate probe and the proofs of equivalent mutants
# ---------------------------------------------------------------------------

MUTANT_DIR ?= build/mutants
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
GATE_PROBE_RUN = $(SIM_RUN) --top jtp_tb --top jtp_gate_probe tb/jtp_tb.sv scripts/mutant_gate_probe.sv

.PHONY: mutant-gate mutant-gate-bad mutant-proofs mutant-proofs-bad mutant-equivalence

# Every bench run with the probe on the response builder's clock gate
mutant-gate: tb/jtp_tb.sv scripts/mutant_gate_probe.sv $(RTL_FILES)
	@mkdir -p $(MUTANT_DIR)/gate
	@test -n "$(BENCH_RUNS)" || { echo "mutant-gate: FAIL: no bench runs in design.json"; exit 1; }
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(MUTANT_DIR)/gate/$${run#+test=}.log; \
		$(GATE_PROBE_RUN) $(RTL_FILES) $(SIM_MODELS) $$run > $$log 2>&1; code=$$?; \
		if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && grep -q 'response builder clock gate closed in all' $$log; then \
			echo "mutant-gate: $$run: $$(grep -o 'closed in all .*' $$log)"; \
		else echo "mutant-gate: $$run: FAIL (exit $$code), see $$log"; status=1; fi; \
	done; exit $$status

# Mutant 99, the gate opened at every arming, must fail every run
mutant-gate-bad: tb/jtp_tb.sv scripts/mutant_gate_probe.sv tests/cases/mutant_rtl.py $(RTL_FILES)
	@mkdir -p $(MUTANT_DIR)/gate_bad
	python3 tests/cases/mutant_rtl.py 99 rtl $(MUTANT_DIR)/gate_bad/rtl
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(MUTANT_DIR)/gate_bad/$${run#+test=}.log; \
		$(GATE_PROBE_RUN) $(MUTANT_DIR)/gate_bad/rtl/*.v $(SIM_MODELS) $$run > $$log 2>&1; code=$$?; \
		if [ $$code -ne 0 ] && grep -qx 'BENCH FAIL' $$log && grep -q 'ERROR response builder clock gate enabled with no slot in flight' $$log; then \
			echo "mutant-gate-bad: $$run: rejected"; \
		else echo "mutant-gate-bad: $$run: FAIL, mutant 99 was not caught (exit $$code), see $$log"; status=1; fi; \
	done; exit $$status

# Formal proofs of the factor lemma and of mutant 96
mutant-proofs: scripts/mutant_proofs.py scripts/mutant_factor_lemma.sv tests/cases/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_proofs.py --out $(MUTANT_DIR)/proofs --only factor_lemma mutant_96

# A mutant that changes the factor's schedule must give a counterexample
mutant-proofs-bad: scripts/mutant_proofs.py scripts/mutant_factor_lemma.sv tests/cases/mutant_rtl.py $(RTL_FILES)
	python3 scripts/mutant_proofs.py --out $(MUTANT_DIR)/proofs_bad --only mutant_96x

# Mutants 7, 96 and 108, synthesized, against the RTL
mutant-equivalence: tools/mutants.tcl tools/synth.tcl tests/cases/mutant_rtl.py $(TECH_DIR)/tech.tcl $(RTL_FILES)
	MUTANT_DIR=$(MUTANT_DIR)/equivalence tclsh tools/mutants.tcl
