# Power report of a sign-off power run

POWER_RUN_DIR ?= build/power_2_0
POWER_REPORT_NETLIST ?= build/compact/final/jtp.v
POWER_REPORT_OUT ?= build/power_report/release_2_0.txt
POWER_REPORT_TITLE ?= release 2.0 (run 30)
POWER_REPORT_BAD_DIR ?= build/power_report/bad
power_report_run = python3 scripts/power_report.py --liberty $(POWER_LIBERTY)

.PHONY: power-report power-report-bad

# Summarize the run by class, unit, kind and register group
power-report: scripts/power_report.py scripts/gated_flops.py
	$(power_report_run) --run $(POWER_RUN_DIR) --netlist $(POWER_REPORT_NETLIST) \
		--title "$(POWER_REPORT_TITLE)" -o $(POWER_REPORT_OUT)

# Run the report on a damaged input, which must fail: $(call power_report_reject,CASE,MESSAGE,RUN,OPTIONS)
define power_report_reject
	$(power_report_run) --run $(3) --netlist $(POWER_REPORT_NETLIST) $(4) -o $(POWER_REPORT_BAD_DIR)/$(1).txt \
		> $(POWER_REPORT_BAD_DIR)/$(1).log 2>&1; \
	status=$$?; grep '^FAIL' $(POWER_REPORT_BAD_DIR)/$(1).log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL: power_report: .*$(2)' $(POWER_REPORT_BAD_DIR)/$(1).log; then \
		echo "power-report-bad: FAIL: $(1) was not rejected (exit $$status)"; exit 1; fi; \
	echo "power-report-bad: $(1) rejected"
endef

POWER_BAD_CASES = drop-line bad-number drop-figure raise-total
POWER_BAD_PATTERN = --multiplier 'spreader third=u_spreader\.u_mult_third\..*_product'

# Check that damaged inputs fail, after the unchanged run has passed
# The damaged copies are made at run time, because instances.tsv is too large to keep in the repository.
power-report-bad: power-report tests/cases/power_report_bad/damage.py
	rm -rf $(POWER_REPORT_BAD_DIR)
	for case in $(POWER_BAD_CASES); do \
		python3 tests/cases/power_report_bad/damage.py $$case $(POWER_RUN_DIR) $(POWER_REPORT_BAD_DIR)/$$case || exit 1; \
	done
	@$(call power_report_reject,drop-line,lacks 1 instance of the netlist,$(POWER_REPORT_BAD_DIR)/drop-line)
	@$(call power_report_reject,bad-number,cannot read a number,$(POWER_REPORT_BAD_DIR)/bad-number)
	@$(call power_report_reject,drop-figure,lacks the figure macro_power_mw,$(POWER_REPORT_BAD_DIR)/drop-figure)
	@$(call power_report_reject,no-match,matches no register,$(POWER_RUN_DIR),$(POWER_BAD_PATTERN))
	@$(call power_report_reject,raise-total,sums to .* from power_mw,$(POWER_REPORT_BAD_DIR)/raise-total)
	@echo "power-report-bad: the unchanged run passed and all five damaged inputs failed"
