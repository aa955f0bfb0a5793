# Release 1.3: synthesis and equivalence of the patched sources

ECO3_DIR ?= build/eco3
ECO3_SYNTH_DIR ?= $(ECO3_DIR)/synth
ECO3_EQCHECK_DIR ?= $(ECO3_DIR)/eqcheck
ECO3_RTL_LIST = $$(ls $(ECO3_DIR)/src/rtl/*.v | sort | tr '\n' ' ')

.PHONY: eco3-synth eco3-equivalence

# Resynthesize the release 1.3 RTL with the script of release 1.0
$(ECO3_SYNTH_DIR)/jtp.v: tools/synth.tcl constraints/jtp_func.sdc $(TECH_DIR)/tech.tcl $(ECO3_DIR)/src/.complete
	mkdir -p $(ECO3_SYNTH_DIR)
	rm -f $@
	{ SYNTH_RTL="$(ECO3_RTL_LIST)" SYNTH_DIR=$(ECO3_SYNTH_DIR) $(SYNTH) tools/synth.tcl 2>&1; echo $$? > $(ECO3_SYNTH_DIR)/status; } \
		| tee $(ECO3_SYNTH_DIR)/synth.log
	test "$$(cat $(ECO3_SYNTH_DIR)/status)" = 0

eco3-synth: $(ECO3_SYNTH_DIR)/jtp.v

# Prove the release 1.3 layout netlist equal to its patched RTL, with the hints of its resynthesis
eco3-equivalence: $(ECO3_DIR)/final/jtp.v $(ECO3_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(ECO3_DIR)/final/jtp.v EQCHECK_RTL="$(ECO3_RTL_LIST)" EQCHECK_HINTS=$(ECO3_SYNTH_DIR)/hints \
		EQCHECK_DIR=$(ECO3_EQCHECK_DIR) tclsh tools/eqcheck.tcl
