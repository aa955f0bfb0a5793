# Release 2.0: equivalence of the compact derivative with release 1.3's RTL

COMPACT_EQCHECK_DIR ?= build/compact/eqcheck

.PHONY: compact-equivalence-placed compact-equivalence

# The placed netlist, spare groups included, for CI
compact-equivalence-placed: build/compact/spares/jtp_placed.v $(ECO3_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=build/compact/spares/jtp_placed.v EQCHECK_RTL="$(ECO3_RTL_LIST)" EQCHECK_HINTS=$(ECO3_SYNTH_DIR)/hints \
		EQCHECK_DIR=$(COMPACT_EQCHECK_DIR)/placed tclsh tools/eqcheck.tcl

# The layout netlist, for the whole sign-off
compact-equivalence: build/compact/final/jtp.v $(ECO3_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=build/compact/final/jtp.v EQCHECK_RTL="$(ECO3_RTL_LIST)" EQCHECK_HINTS=$(ECO3_SYNTH_DIR)/hints \
		EQCHECK_DIR=$(COMPACT_EQCHECK_DIR)/layout tclsh tools/eqcheck.tcl
