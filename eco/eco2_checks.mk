# Spare cell checks of release 1.2

ECO2_SPARE_GROUPS = 49
ECO2_SPARE_RADIUS = 200
ECO2_FLOORPLAN_SPARE_FLAGS = --spare-groups=$(ECO2_SPARE_GROUPS) --spare-radius=$(ECO2_SPARE_RADIUS) \
	--spare-cells=$(ECO2_CHECKS_DIR)/spares/cells.txt

.PHONY: check-floorplan-spares-bad eco2-checks-bad

# Spare cells with their dont_touch marks, read from the database beside the checked DEF
# The list is written afresh on every run and the database is no prerequisite, so that a check never sets off a
# rebuild of the layout it reads.
SPARE_CELLS_LIST = $(patsubst --spare-cells=%,%,$(filter --spare-cells=%,$(FLOORPLAN_SPARE_FLAGS)))

ifneq ($(SPARE_CELLS_LIST),)
check-floorplan: $(SPARE_CELLS_LIST)

$(SPARE_CELLS_LIST): scripts/spare_cells.tcl FORCE
	@test -f $(CHECK_FINAL_DIR)/jtp.odb || { echo "spare_cells: FAIL: no database $(CHECK_FINAL_DIR)/jtp.odb"; exit 1; }
	mkdir -p $(@D)
	rm -f $@
	FINAL_DIR=$(CHECK_FINAL_DIR) SPARE_CELLS=$@ timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -exit scripts/spare_cells.tcl 2>&1 \
		| tee $(@D)/spare_cells.log || { rm -f $@; exit 1; }
endif

# Run the floorplan check with the spare rules on a DEF that it must reject: $(call spare_reject,CASE)
SPARE_BAD_DIR = $(CHECKS_DIR)/floorplan_spares_bad

define spare_reject
	python3 tests/cases/check_floorplan_bad/$(1).py $(FLOORPLAN_PLACED) $(SPARE_BAD_DIR)/$(1).def
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DIR)/jtp.def --placed $(SPARE_BAD_DIR)/$(1).def \
		--chains $(FLOORPLAN_CHAINS) --tech $(TECH_DIR)/tech.tcl $(FLOORPLAN_SPARE_FLAGS) | tee $(SPARE_BAD_DIR)/$(1).log
	diff <(grep '^FAIL' $(SPARE_BAD_DIR)/$(1).log | cut -d: -f1) tests/cases/check_floorplan_bad/expected_$(1).txt
endef

# The spare rules must fail on a layout with one spare input off its tie net, and on one without a group.
check-floorplan-spares-bad: scripts/check_floorplan.py tests/cases/check_floorplan_bad/untie_spare.py \
		tests/cases/check_floorplan_bad/drop_group.py $(SPARE_CELLS_LIST)
	@test -n "$(SPARE_CELLS_LIST)" || { echo "check-floorplan-spares-bad: FAIL: FLOORPLAN_SPARE_FLAGS gives no --spare-cells="; exit 1; }
	mkdir -p $(SPARE_BAD_DIR)
	$(call spare_reject,untie_spare)
	$(call spare_reject,drop_group)
	@echo "check-floorplan-spares-bad: both layouts rejected with the expected items"

eco2-checks-bad:
	$(MAKE) --no-print-directory check-floorplan-spares-bad $(ECO2_CHECK_FLAGS)
