# Release 2.2: synthesis and equivalence of the mended sources

BUGFIX_DIR ?= build/bugfix
BUGFIX_SYNTH_DIR ?= $(BUGFIX_DIR)/synth
BUGFIX_EQCHECK_DIR ?= $(BUGFIX_DIR)/eqcheck
BUGFIX_RTL_LIST = $$(ls $(BUGFIX_DIR)/src/rtl/*.v | sort | tr '\n' ' ')

.PHONY: bugfix-synth bugfix-equivalence-placed bugfix-equivalence

# Synthesize the release 2.2 RTL with the script of release 1.0
$(BUGFIX_SYNTH_DIR)/jtp.v: tools/synth.tcl constraints/jtp_func.sdc $(TECH_DIR)/tech.tcl $(BUGFIX_DIR)/src/.complete
	mkdir -p $(BUGFIX_SYNTH_DIR)
	rm -f $@
	{ SYNTH_RTL="$(BUGFIX_RTL_LIST)" SYNTH_DIR=$(BUGFIX_SYNTH_DIR) $(SYNTH) tools/synth.tcl 2>&1; \
		echo $$? > $(BUGFIX_SYNTH_DIR)/status; } | tee $(BUGFIX_SYNTH_DIR)/synth.log
	test "$$(cat $(BUGFIX_SYNTH_DIR)/status)" = 0

bugfix-synth: $(BUGFIX_SYNTH_DIR)/jtp.v

# The placed netlist, spare groups included, for CI
bugfix-equivalence-placed: $(BUGFIX_DIR)/spares/jtp_placed.v $(BUGFIX_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(BUGFIX_DIR)/spares/jtp_placed.v EQCHECK_RTL="$(BUGFIX_RTL_LIST)" \
		EQCHECK_HINTS=$(BUGFIX_SYNTH_DIR)/hints EQCHECK_DIR=$(BUGFIX_EQCHECK_DIR)/placed tclsh tools/eqcheck.tcl

# The layout netlist, for the whole sign-off
bugfix-equivalence: $(BUGFIX_DIR)/final/jtp.v $(BUGFIX_SYNTH_DIR)/jtp.v
	EQCHECK_NETLIST=$(BUGFIX_DIR)/final/jtp.v EQCHECK_RTL="$(BUGFIX_RTL_LIST)" \
		EQCHECK_HINTS=$(BUGFIX_SYNTH_DIR)/hints EQCHECK_DIR=$(BUGFIX_EQCHECK_DIR)/layout tclsh tools/eqcheck.tcl
