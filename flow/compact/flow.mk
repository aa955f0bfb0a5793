# Release 2.0: the compact derivative, level jtp_compact
# Release 1.3's function on a new outline, built on all layers by the stage scripts of release 1.0 with the level's
# settings file (flow/compact/settings.tcl) sourced after flow/settings.tcl, and with spare groups placed before the
# clock tree. The netlist is the synthesis of release 1.3's sources. Every folder lies under $(COMPACT_DIR).

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := flow/compact/settings.tcl
COMPACT_NETLIST := $(ECO3_SYNTH_DIR)/jtp.v
COMPACT_FLOORPLAN_DIR := $(COMPACT_DIR)/floorplan
COMPACT_PINS_DIR := $(COMPACT_DIR)/pins
COMPACT_PLACE_DIR := $(COMPACT_DIR)/place
COMPACT_SPARE_DIR := $(COMPACT_DIR)/spares
COMPACT_CTS_DIR := $(COMPACT_DIR)/cts
COMPACT_ROUTE_DIR := $(COMPACT_DIR)/route
COMPACT_ECO_DIR := $(COMPACT_DIR)/eco
COMPACT_FINAL_DIR := $(COMPACT_DIR)/final
# The timing set-up writes its mended SRAM views here, so that the derivative writes nothing outside its folder.
COMPACT_LIBERTY_DIR := $(COMPACT_DIR)/liberty

# Every stage of the level reads the stage runner and the level's settings
COMPACT_LEVEL_FILES := flow/level_stage.tcl $(COMPACT_SETTINGS)
COMPACT_STAGE_FILES := $(STAGE_FILES) $(COMPACT_LEVEL_FILES)
COMPACT_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl $(COMPACT_LEVEL_FILES) \
	$(TECH_FILES) $(COMPACT_NETLIST) $(SDC)
COMPACT_PINS_INPUTS := flow/compact/pins.tcl flow/compact/pin_order.txt flow/settings.tcl $(COMPACT_LEVEL_FILES) \
	$(TECH_FILES) $(COMPACT_FLOORPLAN_DIR)/jtp.odb
COMPACT_PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/settings.tcl $(COMPACT_LEVEL_FILES) $(TECH_FILES) $(SDC) \
	$(COMPACT_PINS_DIR)/jtp.odb
COMPACT_SPARE_INPUTS := flow/compact/spares.tcl flow/eco2_spares.tcl flow/settings.tcl $(COMPACT_LEVEL_FILES) \
	$(TECH_FILES) $(SDC) $(COMPACT_PLACE_DIR)/jtp_placed.odb $(COMPACT_PLACE_DIR)/chains.txt
COMPACT_CTS_INPUTS := flow/cts.tcl $(COMPACT_STAGE_FILES) $(COMPACT_SPARE_DIR)/jtp_placed.odb
COMPACT_TAPS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(COMPACT_STAGE_FILES) \
	$(COMPACT_CTS_DIR)/jtp_cts.odb $(COMPACT_SPARE_DIR)/reports/groups.txt
COMPACT_GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(COMPACT_STAGE_FILES) $(COMPACT_CTS_DIR)/jtp_cts.odb
COMPACT_ROUTE_INPUTS := flow/route.tcl $(COMPACT_STAGE_FILES) $(COMPACT_ROUTE_DIR)/jtp_global.odb
COMPACT_ECO_INPUTS := flow/eco.tcl $(COMPACT_STAGE_FILES) $(COMPACT_ROUTE_DIR)/jtp_routed.odb
COMPACT_FINAL_INPUTS := flow/final.tcl $(COMPACT_STAGE_FILES) $(COMPACT_ECO_DIR)/jtp_eco.odb
COMPACT_MASTERS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(COMPACT_STAGE_FILES) \
	$(COMPACT_FINAL_DIR)/jtp.odb
COMPACT_GDS_INPUTS := flow/gds.py $(COMPACT_FINAL_DIR)/jtp.def

COMPACT_FLOORPLAN_OUTPUTS := $(addprefix $(COMPACT_FLOORPLAN_DIR)/,jtp.odb jtp.def jtp.v)
COMPACT_PINS_OUTPUTS := $(addprefix $(COMPACT_PINS_DIR)/,jtp.odb jtp.def jtp.v)
COMPACT_PLACE_OUTPUTS := $(addprefix $(COMPACT_PLACE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt)
COMPACT_SPARE_OUTPUTS := $(addprefix $(COMPACT_SPARE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt \
	reports/groups.txt)
COMPACT_CTS_OUTPUTS := $(addprefix $(COMPACT_CTS_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v jtp_cts.sdc)
COMPACT_TAPS_OUTPUTS := $(COMPACT_CTS_DIR)/reports/spare_clock_taps.txt
COMPACT_GLOBAL_ROUTE_OUTPUTS := $(addprefix $(COMPACT_ROUTE_DIR)/,jtp_global.odb jtp_global.def)
COMPACT_ROUTE_OUTPUTS := $(addprefix $(COMPACT_ROUTE_DIR)/,jtp_routed.odb jtp_routed.def)
COMPACT_ECO_OUTPUTS := $(COMPACT_ECO_DIR)/jtp_eco.odb
COMPACT_FINAL_OUTPUTS := $(addprefix $(COMPACT_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef \
	jtp_slow.spef jtp_fast.spef)
COMPACT_MASTERS_OUTPUTS := $(COMPACT_FINAL_DIR)/reports/spare_masters.txt

# Folders and settings of every stage of the level
COMPACT_ENV = LEVEL_SETTINGS=$(COMPACT_SETTINGS) NETLIST=$(COMPACT_NETLIST) FLOORPLAN_DIR=$(COMPACT_FLOORPLAN_DIR) \
	CTS_DIR=$(COMPACT_CTS_DIR) ROUTE_DIR=$(COMPACT_ROUTE_DIR) ECO_DIR=$(COMPACT_ECO_DIR) \
	FINAL_DIR=$(COMPACT_FINAL_DIR) LIBERTY_DIR=$(COMPACT_LIBERTY_DIR) SPARE_DIR=$(COMPACT_SPARE_DIR)

# Run one stage of the level: $(call compact_stage,SCRIPT,PLACE_DIR,LOG,OUTPUTS,MORE SETTINGS)
# The placement stage writes to the placement folder, and the stages after it read the spare stage's placement.
define compact_stage
	rm -f $(4)
	mkdir -p $(dir $(3))
	$(COMPACT_ENV) PLACE_DIR=$(2) $(5) LEVEL_STAGE=$(1) $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl 2>&1 | tee $(3) \
		|| { rm -f $(4); exit 1; }
endef

.PHONY: compact compact-floorplan compact-pins compact-place compact-spares compact-cts compact-global-route compact-route \
	compact-eco compact-final compact-gds

$(COMPACT_FLOORPLAN_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_FLOORPLAN_INPUTS)) FORCE
	$(call stamp,$(COMPACT_FLOORPLAN_INPUTS))

$(COMPACT_PINS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_PINS_INPUTS)) FORCE
	$(call stamp,$(COMPACT_PINS_INPUTS))

$(COMPACT_PLACE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_PLACE_INPUTS)) FORCE
	$(call stamp,$(COMPACT_PLACE_INPUTS))

$(COMPACT_SPARE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_SPARE_INPUTS)) FORCE
	$(call stamp,$(COMPACT_SPARE_INPUTS))

$(COMPACT_CTS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_CTS_INPUTS)) FORCE
	$(call stamp,$(COMPACT_CTS_INPUTS))

$(COMPACT_CTS_DIR)/taps_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_TAPS_INPUTS)) FORCE
	$(call stamp,$(COMPACT_TAPS_INPUTS))

$(COMPACT_ROUTE_DIR)/global_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_GLOBAL_ROUTE_INPUTS)) FORCE
	$(call stamp,$(COMPACT_GLOBAL_ROUTE_INPUTS))

$(COMPACT_ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_ROUTE_INPUTS)) FORCE
	$(call stamp,$(COMPACT_ROUTE_INPUTS))

$(COMPACT_ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_ECO_INPUTS)) FORCE
	$(call stamp,$(COMPACT_ECO_INPUTS))

$(COMPACT_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_FINAL_INPUTS)) FORCE
	$(call stamp,$(COMPACT_FINAL_INPUTS))

$(COMPACT_FINAL_DIR)/masters_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(COMPACT_MASTERS_INPUTS)) FORCE
	$(call stamp,$(COMPACT_MASTERS_INPUTS))

$(COMPACT_FINAL_DIR)/gds_inputs.sha256: $(COMPACT_GDS_INPUTS) FORCE
	$(call stamp,$(COMPACT_GDS_INPUTS))

# Floorplan at the level's utilization, scan swap and power grid
$(COMPACT_FLOORPLAN_OUTPUTS) &: $(COMPACT_FLOORPLAN_DIR)/inputs.sha256
	$(call compact_stage,flow/floorplan.tcl,$(COMPACT_PLACE_DIR),$(COMPACT_FLOORPLAN_DIR)/floorplan.log,$(COMPACT_FLOORPLAN_OUTPUTS))

compact-floorplan: $(COMPACT_FLOORPLAN_DIR)/jtp.odb

# Signal pins in release 1.3's order on the floorplan's own slots
# The pin placer orders the pins of each edge afresh for another outline, so the stage deals the floorplan's pin
# shapes out again in the order of flow/compact/pin_order.txt, written by scripts/pin_order.py from release 1.3.
$(COMPACT_PINS_OUTPUTS) &: $(COMPACT_PINS_DIR)/inputs.sha256
	$(call compact_stage,flow/compact/pins.tcl,$(COMPACT_PLACE_DIR),$(COMPACT_PINS_DIR)/pins.log,$(COMPACT_PINS_OUTPUTS),\
		PINS_DIR=$(COMPACT_PINS_DIR))

compact-pins: $(COMPACT_PINS_DIR)/jtp.odb

# Placement, chain stitching and repair, from the floorplan with its pins in order
$(COMPACT_PLACE_OUTPUTS) &: $(COMPACT_PLACE_DIR)/inputs.sha256
	$(call compact_stage,flow/place.tcl,$(COMPACT_PLACE_DIR),$(COMPACT_PLACE_DIR)/place.log,$(COMPACT_PLACE_OUTPUTS),\
		FLOORPLAN_DIR=$(COMPACT_PINS_DIR))

compact-place: $(COMPACT_PLACE_DIR)/jtp_placed.def

# Spare groups on the placed design, locked and dont_touch before the clock tree
$(COMPACT_SPARE_OUTPUTS) &: $(COMPACT_SPARE_DIR)/inputs.sha256
	$(call compact_stage,flow/compact/spares.tcl,$(COMPACT_PLACE_DIR),$(COMPACT_SPARE_DIR)/spares.log,$(COMPACT_SPARE_OUTPUTS))

compact-spares: $(COMPACT_SPARE_DIR)/jtp_placed.def

# Clock tree and repair at both corners, then the spare groups' nearest clock leaves
$(COMPACT_CTS_OUTPUTS) &: $(COMPACT_CTS_DIR)/inputs.sha256
	$(call compact_stage,flow/cts.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_CTS_DIR)/cts.log,$(COMPACT_CTS_OUTPUTS))

$(COMPACT_TAPS_OUTPUTS): $(COMPACT_CTS_DIR)/taps_inputs.sha256
	$(call compact_stage,flow/compact/spare_report.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_CTS_DIR)/spare_taps.log,$@,\
		SPARE_REPORT=taps SPARE_DATABASE=$(COMPACT_CTS_DIR)/jtp_cts.odb SPARE_GROUPS=$(COMPACT_SPARE_DIR)/reports/groups.txt SPARE_OUTPUT=$@)

compact-cts: $(COMPACT_CTS_DIR)/jtp_cts.odb $(COMPACT_TAPS_OUTPUTS)

$(COMPACT_GLOBAL_ROUTE_OUTPUTS) &: $(COMPACT_ROUTE_DIR)/global_inputs.sha256
	$(call compact_stage,flow/global_route.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_ROUTE_DIR)/global_route.log,$(COMPACT_GLOBAL_ROUTE_OUTPUTS))

compact-global-route: $(COMPACT_ROUTE_DIR)/jtp_global.odb $(COMPACT_TAPS_OUTPUTS)

$(COMPACT_ROUTE_OUTPUTS) &: $(COMPACT_ROUTE_DIR)/inputs.sha256
	$(call compact_stage,flow/route.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_ROUTE_DIR)/route.log,$(COMPACT_ROUTE_OUTPUTS))

compact-route: $(COMPACT_ROUTE_DIR)/jtp_routed.odb

# Repair on extracted wires and re-route, and check it in a second session
$(COMPACT_ECO_OUTPUTS) &: $(COMPACT_ECO_DIR)/inputs.sha256
	$(call compact_stage,flow/eco.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_ECO_DIR)/eco.log,$(COMPACT_ECO_OUTPUTS))
	$(COMPACT_ENV) PLACE_DIR=$(COMPACT_SPARE_DIR) ECO_CHECK=1 LEVEL_STAGE=flow/eco.tcl $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl \
		2>&1 | tee $(COMPACT_ECO_DIR)/eco_check.log || { rm -f $(COMPACT_ECO_OUTPUTS); exit 1; }

compact-eco: $(COMPACT_ECO_DIR)/jtp_eco.odb

$(COMPACT_FINAL_OUTPUTS) &: $(COMPACT_FINAL_DIR)/inputs.sha256
	$(call compact_stage,flow/final.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_FINAL_DIR)/final.log,$(COMPACT_FINAL_OUTPUTS))

# Whether the group's two masters are still the tree's leaf buffer and the delay cell that hold repair used most
$(COMPACT_MASTERS_OUTPUTS): $(COMPACT_FINAL_DIR)/masters_inputs.sha256
	$(call compact_stage,flow/compact/spare_report.tcl,$(COMPACT_SPARE_DIR),$(COMPACT_FINAL_DIR)/spare_masters.log,$@,\
		SPARE_REPORT=masters SPARE_DATABASE=$(COMPACT_FINAL_DIR)/jtp.odb SPARE_OUTPUT=$@)

compact-final: $(COMPACT_FINAL_DIR)/jtp.def $(COMPACT_MASTERS_OUTPUTS)

$(COMPACT_FINAL_DIR)/jtp.gds: $(COMPACT_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(COMPACT_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(COMPACT_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

compact-gds: $(COMPACT_FINAL_DIR)/jtp.gds

compact: $(COMPACT_FINAL_DIR)/jtp.gds $(COMPACT_MASTERS_OUTPUTS) $(COMPACT_TAPS_OUTPUTS)

# Hand-off views of release 2.0, each corner in a run of its own
COMPACT_VIEWS_DIR ?= $(COMPACT_FINAL_DIR)/views
COMPACT_COMMITTED_VIEWS_DIR ?= views/release_2.0

.PHONY: compact-views compact-views-commit compact-picture

compact-views: $(COMPACT_FINAL_DIR)/jtp.gds
	rm -rf $(COMPACT_VIEWS_DIR)
	mkdir -p $(COMPACT_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(COMPACT_FINAL_DIR) VIEWS_DIR=$(COMPACT_VIEWS_DIR) LIBERTY_DIR=$(COMPACT_LIBERTY_DIR) \
			$(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 | tee $(COMPACT_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(COMPACT_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(COMPACT_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

compact-views-commit: compact-views
	mkdir -p $(COMPACT_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(COMPACT_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMPACT_COMMITTED_VIEWS_DIR)/

# Picture of the derivative's layout with the spare groups marked, cut to eight colours
doc/compact_layout.png: scripts/eco1_picture.py $(COMPACT_FINAL_DIR)/jtp.gds $(COMPACT_FINAL_DIR)/jtp.def
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(COMPACT_FINAL_DIR)/jtp.gds --def $(COMPACT_FINAL_DIR)/jtp.def --out $@ \
		--mark-um 16 'spare_*'
	$(IMAGEMAGICK) $@ -colors 8 $@

compact-picture: doc/compact_layout.png

# Pin order of release 1.3, committed for the pin stage
.PHONY: compact-pin-order
compact-pin-order: scripts/pin_order.py
	test -f $(ECO3_DIR)/final/jtp.def
	python3 scripts/pin_order.py $(ECO3_DIR)/final/jtp.def flow/compact/pin_order.txt \
		--source "release 1.3's final DEF ($(ECO3_DIR)/final/jtp.def, run 25)"
