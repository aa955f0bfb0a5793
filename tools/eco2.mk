# Release 1.2: equivalence of the layout with spare cells

ECO2_DIR ?= build/eco2
ECO2_EQCHECK_DIR ?= $(ECO2_DIR)/eqcheck

.PHONY: eco2-equivalence

# Prove the release 1.2 layout netlist equal to release 1.1's patched RTL, with the hints of its resynthesis
eco2-equivalence: $(ECO2_DIR)/final/jtp.v $(ECO1_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(ECO2_DIR)/final/jtp.v EQCHECK_RTL="$(ECO1_RTL_LIST)" EQCHECK_HINTS=$(ECO1_SYNTH_DIR)/hints \
		EQCHECK_DIR=$(ECO2_EQCHECK_DIR) tclsh tools/eqcheck.tcl
