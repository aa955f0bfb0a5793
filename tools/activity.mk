# Clock gate and SRAM activity of the workload run

ACTIVITY_NETLIST ?= build/eco3/synth/jtp.v
ACTIVITY_DIR ?= build/activity
ACTIVITY_TB ?= build/eco3/src/tb/jtp_tb.sv
ACTIVITY_RUN ?= test=workload
ACTIVITY_BAD_CASES = missing_gate no_bench_pass unparsed changed_unenabled no_log

.PHONY: activity-report activity-report-bad

# Monitor, netlist run and report
# The netlist and the testbench are checked here rather than listed as prerequisites, because make would otherwise
# rebuild a release's synthesis before the run.
activity-report: scripts/activity_report.py scripts/gated_flops.py
	@for file in $(ACTIVITY_NETLIST) $(ACTIVITY_TB); do \
		test -f $$file || { echo "FAIL: activity-report: no file $$file"; exit 1; }; done
	@mkdir -p $(ACTIVITY_DIR)
	@rm -f $(ACTIVITY_DIR)/run.log $(ACTIVITY_DIR)/run.status $(ACTIVITY_DIR)/report.txt
	@echo "activity-report: monitor for $(ACTIVITY_NETLIST)"
	python3 scripts/activity_report.py monitor $(ACTIVITY_NETLIST) --liberty $(PIN_LIBERTY) \
		-o $(ACTIVITY_DIR)/monitor.sv --items $(ACTIVITY_DIR)/items.json
	@echo "activity-report: +$(ACTIVITY_RUN) on the netlist, log in $(ACTIVITY_DIR)/run.log"
	@start=$$(date +%s); \
	{ $(SIM_NETLIST_RUN) --top jtp_tb --top jtp_activity_monitor $(ACTIVITY_TB) $(ACTIVITY_DIR)/monitor.sv \
		$(ACTIVITY_NETLIST) $(SIM_MODELS) +$(ACTIVITY_RUN) 2>&1; echo $$? > $(ACTIVITY_DIR)/run.status; } \
		| tee $(ACTIVITY_DIR)/run.log | grep --line-buffered -v '^ACTIVITY '; \
	echo $$(( $$(date +%s) - start )) > $(ACTIVITY_DIR)/run.seconds; \
	echo "activity-report: simulation ended with exit $$(cat $(ACTIVITY_DIR)/run.status) after $$(cat $(ACTIVITY_DIR)/run.seconds) s"; \
	if [ "$$(cat $(ACTIVITY_DIR)/run.status)" != 0 ]; then echo "FAIL: activity-report: the simulation failed"; exit 1; fi
	python3 scripts/activity_report.py report $(ACTIVITY_DIR)/run.log --items $(ACTIVITY_DIR)/items.json \
		-o $(ACTIVITY_DIR)/report.txt --testbench $(ACTIVITY_TB) --run $(ACTIVITY_RUN) \
		--elapsed $$(cat $(ACTIVITY_DIR)/run.seconds)

# The report step must reject each damaged copy of the run's log, and pass the log itself
activity-report-bad: scripts/activity_report.py
	@test -f $(ACTIVITY_DIR)/run.log -a -f $(ACTIVITY_DIR)/items.json || \
		{ echo "FAIL: activity-report-bad: run activity-report first for its log"; exit 1; }
	@mkdir -p $(ACTIVITY_DIR)/bad
	sed '0,/^ACTIVITY gate /{/^ACTIVITY gate /d}' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_DIR)/bad/missing_gate.log
	grep -vx 'BENCH PASS' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_DIR)/bad/no_bench_pass.log
	sed '0,/^ACTIVITY macro /s/\( reads \)[0-9]*/\1many/' $(ACTIVITY_DIR)/run.log > $(ACTIVITY_DIR)/bad/unparsed.log
	sed '0,/^ACTIVITY gate /s/ enabled [0-9]* \(.*\) changed [0-9]* / enabled 0 \1 changed 1 /' $(ACTIVITY_DIR)/run.log \
		> $(ACTIVITY_DIR)/bad/changed_unenabled.log
	rm -f $(ACTIVITY_DIR)/bad/no_log.log
	@status=0; \
	if python3 scripts/activity_report.py report $(ACTIVITY_DIR)/run.log --items $(ACTIVITY_DIR)/items.json \
			-o $(ACTIVITY_DIR)/bad/good.txt > $(ACTIVITY_DIR)/bad/good.out; then \
		echo "activity-report-bad: unchanged log: accepted"; \
	else echo "activity-report-bad: unchanged log: FAIL, rejected: $$(grep '^FAIL' $(ACTIVITY_DIR)/bad/good.out)"; status=1; fi; \
	for case in $(ACTIVITY_BAD_CASES); do \
		log=$(ACTIVITY_DIR)/bad/$$case.log; out=$(ACTIVITY_DIR)/bad/$$case.out; \
		if [ -f $$log ] && cmp -s $$log $(ACTIVITY_DIR)/run.log; then \
			echo "activity-report-bad: $$case: FAIL, the damage did not apply"; status=1; continue; fi; \
		python3 scripts/activity_report.py report $$log --items $(ACTIVITY_DIR)/items.json \
			-o $(ACTIVITY_DIR)/bad/$$case.txt > $$out 2>&1; code=$$?; \
		if [ $$code -eq 1 ] && grep -q '^FAIL' $$out; then echo "activity-report-bad: $$case: rejected: $$(grep '^FAIL' $$out)"; \
		else echo "activity-report-bad: $$case: FAIL, not rejected (exit $$code)"; status=1; fi; \
	done; exit $$status
