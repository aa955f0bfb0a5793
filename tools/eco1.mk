# Release 1.1: synthesis and equivalence of the patched sources

ECO1_DIR ?= build/eco1
ECO1_SYNTH_DIR ?= $(ECO1_DIR)/synth
ECO1_EQCHECK_DIR ?= $(ECO1_DIR)/eqcheck
ECO1_RTL_LIST = $$(ls $(ECO1_DIR)/src/rtl/*.v | sort | tr '\n' ' ')

.PHONY: eco1-synth eco1-equivalence

# Resynthesize the patched RTL with the script of release 1.0
$(ECO1_SYNTH_DIR)/jtp.v: tools/synth.tcl constraints/jtp_func.sdc $(TECH_DIR)/tech.tcl $(ECO1_DIR)/src/.complete
	mkdir -p $(ECO1_SYNTH_DIR)
	rm -f $@
	{ SYNTH_RTL="$(ECO1_RTL_LIST)" SYNTH_DIR=$(ECO1_SYNTH_DIR) $(SYNTH) tools/synth.tcl 2>&1; echo $$? > $(ECO1_SYNTH_DIR)/status; } \
		| tee $(ECO1_SYNTH_DIR)/synth.log
	test "$$(cat $(ECO1_SYNTH_DIR)/status)" = 0

eco1-synth: $(ECO1_SYNTH_DIR)/jtp.v

# Prove the routed ECO netlist equal to the patched RTL, with the hints of its resynthesis
eco1-equivalence: $(ECO1_DIR)/final/jtp.v $(ECO1_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(ECO1_DIR)/final/jtp.v EQCHECK_RTL="$(ECO1_RTL_LIST)" EQCHECK_HINTS=$(ECO1_SYNTH_DIR)/hints \
		EQCHECK_DIR=$(ECO1_EQCHECK_DIR) tclsh tools/eqcheck.tcl
