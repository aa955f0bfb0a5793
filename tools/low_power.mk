# Release 2.1: synthesis and equivalence of the power-patched sources

LOW_POWER_DIR ?= build/low_power
LOW_POWER_SYNTH_DIR ?= $(LOW_POWER_DIR)/synth
LOW_POWER_EQCHECK_DIR ?= $(LOW_POWER_DIR)/eqcheck
LOW_POWER_RTL_LIST = $$(ls $(LOW_POWER_DIR)/src/rtl/*.v | sort | tr '\n' ' ')

.PHONY: low-power-synth low-power-equivalence-placed low-power-equivalence

# Synthesize the release 2.1 RTL with the script of release 1.0
$(LOW_POWER_SYNTH_DIR)/jtp.v: tools/synth.tcl constraints/jtp_func.sdc $(TECH_DIR)/tech.tcl $(LOW_POWER_DIR)/src/.complete
	mkdir -p $(LOW_POWER_SYNTH_DIR)
	rm -f $@
	{ SYNTH_RTL="$(LOW_POWER_RTL_LIST)" SYNTH_DIR=$(LOW_POWER_SYNTH_DIR) $(SYNTH) tools/synth.tcl 2>&1; \
		echo $$? > $(LOW_POWER_SYNTH_DIR)/status; } | tee $(LOW_POWER_SYNTH_DIR)/synth.log
	test "$$(cat $(LOW_POWER_SYNTH_DIR)/status)" = 0

low-power-synth: $(LOW_POWER_SYNTH_DIR)/jtp.v

# The placed netlist, spare groups included, for CI
low-power-equivalence-placed: $(LOW_POWER_DIR)/spares/jtp_placed.v $(LOW_POWER_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(LOW_POWER_DIR)/spares/jtp_placed.v EQCHECK_RTL="$(LOW_POWER_RTL_LIST)" \
		EQCHECK_HINTS=$(LOW_POWER_SYNTH_DIR)/hints EQCHECK_DIR=$(LOW_POWER_EQCHECK_DIR)/placed tclsh tools/eqcheck.tcl

# The layout netlist, for the whole sign-off
low-power-equivalence: $(LOW_POWER_DIR)/final/jtp.v $(LOW_POWER_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(LOW_POWER_DIR)/final/jtp.v EQCHECK_RTL="$(LOW_POWER_RTL_LIST)" \
		EQCHECK_HINTS=$(LOW_POWER_SYNTH_DIR)/hints EQCHECK_DIR=$(LOW_POWER_EQCHECK_DIR)/layout tclsh tools/eqcheck.tcl
