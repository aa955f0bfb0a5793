# Release 2.2 tests on the unmended RTL and the crossing watcher

BUGFIX_UNMENDED_DIR ?= $(BUGFIX_DIR)/unmended

# Error lines that each new test must print on release 2.1's RTL
BUGFIX_UNMENDED_TESTS := passed strobe_ready slot_cycles reset_read reset_write
BUGFIX_UNMENDED_passed := passed: ERROR .*at diff 128 .*was kept
BUGFIX_UNMENDED_strobe_ready := strobe_ready: ERROR chip_slot_ready low in the cycle after .* became ready, so the strobe there finds no slot
BUGFIX_UNMENDED_slot_cycles := slot_cycles: ERROR SLOT_CYCLES [0-9]*, expected [0-9]* for the first estimate word
BUGFIX_UNMENDED_reset_read := reset_read: ERROR INFO read with rst_n asserted .* returns 00000000
BUGFIX_UNMENDED_reset_write := reset_write: ERROR request fields changed to .* (reg_rst_n asserted

# The crossing watcher runs beside the testbench as a second top, because the sign-off's testbench must stay on the
# ports, and zero-delay simulation shows the reg_rst_n fault at the ports only as a harmless read.
BUGFIX_WATCHED_RUN = $(SIM_RUN) --top jtp_tb --top jtp_crossing_watch $(BUGFIX_SRC)/tb/jtp_tb.sv \
	$(BUGFIX_SRC)/tb/crossing_watch.sv

.PHONY: bugfix-tests-unmended bugfix-crossing-watch

# Each new test must fail on release 2.1's RTL, which has the five faults, with its own error line
bugfix-tests-unmended: $(BUGFIX_SRC)/.complete $(LOW_POWER_SRC)/.complete
	rm -rf $(BUGFIX_UNMENDED_DIR)
	mkdir -p $(BUGFIX_UNMENDED_DIR)
	@for test in $(BUGFIX_UNMENDED_TESTS); do \
		echo "bugfix-tests-unmended: $$test on release 2.1's RTL"; \
		$(MAKE) --no-print-directory bugfix-test-unmended-$$test || exit 1; \
	done
	@echo "bugfix-tests-unmended: all $(words $(BUGFIX_UNMENDED_TESTS)) tests fail on release 2.1's RTL as they must"

bugfix-test-unmended-%:
	@test -n '$(BUGFIX_UNMENDED_$*)' || { echo "bugfix-tests-unmended: FAIL: no error line for $*"; exit 1; }
	@$(call sim_reject,$(BUGFIX_UNMENDED_DIR)/$*.log,$(BUGFIX_UNMENDED_$*),$(BUGFIX_WATCHED_RUN) $(LOW_POWER_SRC)/rtl/*.v $(SIM_MODELS) +test=$*)

# The resets run with the watcher on the mended RTL: the crossing's words must hold, and each sweep must meet its window
bugfix-crossing-watch: $(BUGFIX_SRC)/.complete
	mkdir -p $(BUGFIX_UNMENDED_DIR)
	@$(call sim_check,$(BUGFIX_UNMENDED_DIR)/crossing_watch.log,^BENCH PASS$$,$(BUGFIX_WATCHED_RUN) $(BUGFIX_SRC)/rtl/*.v $(SIM_MODELS) +test=resets)
	@test "$$(grep -c ' trials, [1-9][0-9]* inside the window, ' $(BUGFIX_UNMENDED_DIR)/crossing_watch.log)" = 4 || \
		{ echo "bugfix-crossing-watch: FAIL: a sweep met no window"; exit 1; }
	@echo "bugfix-crossing-watch: the crossing held in every sweep of both resets"
