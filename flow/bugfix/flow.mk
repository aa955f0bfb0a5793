# Release 2.2: release 2.1 with five faults mended, level jtp_bugfix
# Release 2.1's stages and settings on release 2.0's die, with the netlist of the mended sources. Every folder lies
# under $(BUGFIX_DIR).

BUGFIX_DIR ?= build/bugfix
BUGFIX_SETTINGS := $(LOW_POWER_SETTINGS)
BUGFIX_NETLIST := $(BUGFIX_SYNTH_DIR)/jtp.v
BUGFIX_FLOORPLAN_DIR := $(BUGFIX_DIR)/floorplan
BUGFIX_PINS_DIR := $(BUGFIX_DIR)/pins
BUGFIX_PLACE_DIR := $(BUGFIX_DIR)/place
BUGFIX_SPARE_DIR := $(BUGFIX_DIR)/spares
BUGFIX_CTS_DIR := $(BUGFIX_DIR)/cts
BUGFIX_RECOVER_DIR := $(BUGFIX_DIR)/recover
BUGFIX_ROUTE_DIR := $(BUGFIX_DIR)/route
BUGFIX_ECO_DIR := $(BUGFIX_DIR)/eco
BUGFIX_FINAL_DIR := $(BUGFIX_DIR)/final
# The timing set-up writes its mended SRAM views here, so that the level writes nothing outside its folder.
BUGFIX_LIBERTY_DIR := $(BUGFIX_DIR)/liberty

# Every stage of the level reads the stage runner and the level's settings
BUGFIX_LEVEL_FILES := flow/level_stage.tcl $(COMPACT_SETTINGS) $(BUGFIX_SETTINGS)
BUGFIX_STAGE_FILES := $(STAGE_FILES) $(BUGFIX_LEVEL_FILES)
BUGFIX_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl $(BUGFIX_LEVEL_FILES) \
	$(TECH_FILES) $(BUGFIX_NETLIST) $(SDC)
BUGFIX_PINS_INPUTS := flow/low_power/pins.tcl flow/low_power/pin_shapes.txt flow/settings.tcl $(BUGFIX_LEVEL_FILES) \
	$(TECH_FILES) $(BUGFIX_FLOORPLAN_DIR)/jtp.odb
BUGFIX_PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/settings.tcl $(BUGFIX_LEVEL_FILES) $(TECH_FILES) $(SDC) \
	$(BUGFIX_PINS_DIR)/jtp.odb
BUGFIX_SPARE_INPUTS := flow/compact/spares.tcl flow/eco2_spares.tcl flow/settings.tcl $(BUGFIX_LEVEL_FILES) \
	$(TECH_FILES) $(SDC) $(BUGFIX_PLACE_DIR)/jtp_placed.odb $(BUGFIX_PLACE_DIR)/chains.txt
BUGFIX_CTS_INPUTS := flow/cts.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_SPARE_DIR)/jtp_placed.odb
BUGFIX_TAPS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(BUGFIX_STAGE_FILES) \
	$(BUGFIX_CTS_DIR)/jtp_cts.odb $(BUGFIX_SPARE_DIR)/reports/groups.txt
BUGFIX_RECOVER_INPUTS := flow/low_power/recover.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_CTS_DIR)/jtp_cts.odb
BUGFIX_GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_RECOVER_DIR)/jtp_cts.odb
BUGFIX_ROUTE_INPUTS := flow/route.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_ROUTE_DIR)/jtp_global.odb
BUGFIX_ECO_INPUTS := flow/eco.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_ROUTE_DIR)/jtp_routed.odb
BUGFIX_FINAL_INPUTS := flow/final.tcl $(BUGFIX_STAGE_FILES) $(BUGFIX_ECO_DIR)/jtp_eco.odb
BUGFIX_MASTERS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(BUGFIX_STAGE_FILES) \
	$(BUGFIX_FINAL_DIR)/jtp.odb
BUGFIX_GDS_INPUTS := flow/gds.py $(BUGFIX_FINAL_DIR)/jtp.def

BUGFIX_FLOORPLAN_OUTPUTS := $(addprefix $(BUGFIX_FLOORPLAN_DIR)/,jtp.odb jtp.def jtp.v)
BUGFIX_PINS_OUTPUTS := $(addprefix $(BUGFIX_PINS_DIR)/,jtp.odb jtp.def jtp.v)
BUGFIX_PLACE_OUTPUTS := $(addprefix $(BUGFIX_PLACE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt)
BUGFIX_SPARE_OUTPUTS := $(addprefix $(BUGFIX_SPARE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt \
	reports/groups.txt)
BUGFIX_CTS_OUTPUTS := $(addprefix $(BUGFIX_CTS_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v jtp_cts.sdc)
BUGFIX_TAPS_OUTPUTS := $(BUGFIX_CTS_DIR)/reports/spare_clock_taps.txt
BUGFIX_RECOVER_OUTPUTS := $(addprefix $(BUGFIX_RECOVER_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v)
BUGFIX_GLOBAL_ROUTE_OUTPUTS := $(addprefix $(BUGFIX_ROUTE_DIR)/,jtp_global.odb jtp_global.def)
BUGFIX_ROUTE_OUTPUTS := $(addprefix $(BUGFIX_ROUTE_DIR)/,jtp_routed.odb jtp_routed.def)
BUGFIX_ECO_OUTPUTS := $(BUGFIX_ECO_DIR)/jtp_eco.odb
BUGFIX_FINAL_OUTPUTS := $(addprefix $(BUGFIX_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef \
	jtp_slow.spef jtp_fast.spef)
BUGFIX_MASTERS_OUTPUTS := $(BUGFIX_FINAL_DIR)/reports/spare_masters.txt

# Folders and settings of every stage of the level
BUGFIX_ENV = LEVEL_SETTINGS=$(BUGFIX_SETTINGS) NETLIST=$(BUGFIX_NETLIST) FLOORPLAN_DIR=$(BUGFIX_FLOORPLAN_DIR) \
	CTS_DIR=$(BUGFIX_CTS_DIR) ROUTE_DIR=$(BUGFIX_ROUTE_DIR) ECO_DIR=$(BUGFIX_ECO_DIR) \
	FINAL_DIR=$(BUGFIX_FINAL_DIR) LIBERTY_DIR=$(BUGFIX_LIBERTY_DIR) SPARE_DIR=$(BUGFIX_SPARE_DIR)

# Run one stage of the level: $(call bugfix_stage,SCRIPT,PLACE_DIR,LOG,OUTPUTS,MORE SETTINGS)
# The placement stage writes to the placement folder, and the stages after it read the spare stage's placement.
define bugfix_stage
	rm -f $(4)
	mkdir -p $(dir $(3))
	$(BUGFIX_ENV) PLACE_DIR=$(2) $(5) LEVEL_STAGE=$(1) $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl 2>&1 | tee $(3) \
		|| { rm -f $(4); exit 1; }
endef

.PHONY: bugfix bugfix-floorplan bugfix-pins bugfix-place bugfix-spares bugfix-cts bugfix-recover \
	bugfix-global-route bugfix-route bugfix-eco bugfix-final bugfix-gds

$(BUGFIX_FLOORPLAN_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_FLOORPLAN_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_FLOORPLAN_INPUTS))

$(BUGFIX_PINS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_PINS_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_PINS_INPUTS))

$(BUGFIX_PLACE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_PLACE_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_PLACE_INPUTS))

$(BUGFIX_SPARE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_SPARE_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_SPARE_INPUTS))

$(BUGFIX_CTS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_CTS_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_CTS_INPUTS))

$(BUGFIX_CTS_DIR)/taps_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_TAPS_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_TAPS_INPUTS))

$(BUGFIX_RECOVER_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_RECOVER_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_RECOVER_INPUTS))

$(BUGFIX_ROUTE_DIR)/global_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_GLOBAL_ROUTE_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_GLOBAL_ROUTE_INPUTS))

$(BUGFIX_ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_ROUTE_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_ROUTE_INPUTS))

$(BUGFIX_ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_ECO_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_ECO_INPUTS))

$(BUGFIX_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_FINAL_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_FINAL_INPUTS))

$(BUGFIX_FINAL_DIR)/masters_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(BUGFIX_MASTERS_INPUTS)) FORCE
	$(call stamp,$(BUGFIX_MASTERS_INPUTS))

$(BUGFIX_FINAL_DIR)/gds_inputs.sha256: $(BUGFIX_GDS_INPUTS) FORCE
	$(call stamp,$(BUGFIX_GDS_INPUTS))

# Floorplan on release 2.0's core, scan swap and power grid
$(BUGFIX_FLOORPLAN_OUTPUTS) &: $(BUGFIX_FLOORPLAN_DIR)/inputs.sha256
	$(call bugfix_stage,flow/floorplan.tcl,$(BUGFIX_PLACE_DIR),$(BUGFIX_FLOORPLAN_DIR)/floorplan.log,$(BUGFIX_FLOORPLAN_OUTPUTS))

bugfix-floorplan: $(BUGFIX_FLOORPLAN_DIR)/jtp.odb

# Signal pins on release 2.0's shapes
# The pin placer spaces the pins by the level's own netlist, so the stage puts every pin back on its shape in
# release 2.0's final layout, which flow/low_power/pin_shapes.txt holds.
$(BUGFIX_PINS_OUTPUTS) &: $(BUGFIX_PINS_DIR)/inputs.sha256
	$(call bugfix_stage,flow/low_power/pins.tcl,$(BUGFIX_PLACE_DIR),$(BUGFIX_PINS_DIR)/pins.log,$(BUGFIX_PINS_OUTPUTS),\
		PINS_DIR=$(BUGFIX_PINS_DIR))

bugfix-pins: $(BUGFIX_PINS_DIR)/jtp.odb

# Placement, chain stitching and repair, from the floorplan with its pins in order
$(BUGFIX_PLACE_OUTPUTS) &: $(BUGFIX_PLACE_DIR)/inputs.sha256
	$(call bugfix_stage,flow/place.tcl,$(BUGFIX_PLACE_DIR),$(BUGFIX_PLACE_DIR)/place.log,$(BUGFIX_PLACE_OUTPUTS),\
		FLOORPLAN_DIR=$(BUGFIX_PINS_DIR))

bugfix-place: $(BUGFIX_PLACE_DIR)/jtp_placed.def

# Spare groups on the placed design, locked and dont_touch before the clock tree
$(BUGFIX_SPARE_OUTPUTS) &: $(BUGFIX_SPARE_DIR)/inputs.sha256
	$(call bugfix_stage,flow/compact/spares.tcl,$(BUGFIX_PLACE_DIR),$(BUGFIX_SPARE_DIR)/spares.log,$(BUGFIX_SPARE_OUTPUTS))

bugfix-spares: $(BUGFIX_SPARE_DIR)/jtp_placed.def

# Clock tree and repair at both corners, then the spare groups' nearest clock leaves
$(BUGFIX_CTS_OUTPUTS) &: $(BUGFIX_CTS_DIR)/inputs.sha256
	$(call bugfix_stage,flow/cts.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_CTS_DIR)/cts.log,$(BUGFIX_CTS_OUTPUTS))

$(BUGFIX_TAPS_OUTPUTS): $(BUGFIX_CTS_DIR)/taps_inputs.sha256
	$(call bugfix_stage,flow/compact/spare_report.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_CTS_DIR)/spare_taps.log,$@,\
		SPARE_REPORT=taps SPARE_DATABASE=$(BUGFIX_CTS_DIR)/jtp_cts.odb SPARE_GROUPS=$(BUGFIX_SPARE_DIR)/reports/groups.txt SPARE_OUTPUT=$@)

bugfix-cts: $(BUGFIX_CTS_DIR)/jtp_cts.odb $(BUGFIX_TAPS_OUTPUTS)

# Power recovery on the tree's netlist, down to the level's setup floor
# It runs before global routing, so that the routing estimate and the extraction read the same netlist.
$(BUGFIX_RECOVER_OUTPUTS) &: $(BUGFIX_RECOVER_DIR)/inputs.sha256
	$(call bugfix_stage,flow/low_power/recover.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_RECOVER_DIR)/recover.log,\
		$(BUGFIX_RECOVER_OUTPUTS),RECOVER_DIR=$(BUGFIX_RECOVER_DIR))

bugfix-recover: $(BUGFIX_RECOVER_DIR)/jtp_cts.odb

$(BUGFIX_GLOBAL_ROUTE_OUTPUTS) &: $(BUGFIX_ROUTE_DIR)/global_inputs.sha256
	$(call bugfix_stage,flow/global_route.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_ROUTE_DIR)/global_route.log,\
		$(BUGFIX_GLOBAL_ROUTE_OUTPUTS),CTS_DIR=$(BUGFIX_RECOVER_DIR))

bugfix-global-route: $(BUGFIX_ROUTE_DIR)/jtp_global.odb $(BUGFIX_TAPS_OUTPUTS)

$(BUGFIX_ROUTE_OUTPUTS) &: $(BUGFIX_ROUTE_DIR)/inputs.sha256
	$(call bugfix_stage,flow/route.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_ROUTE_DIR)/route.log,$(BUGFIX_ROUTE_OUTPUTS))

bugfix-route: $(BUGFIX_ROUTE_DIR)/jtp_routed.odb

# Repair on extracted wires and re-route, and check it in a second session
$(BUGFIX_ECO_OUTPUTS) &: $(BUGFIX_ECO_DIR)/inputs.sha256
	$(call bugfix_stage,flow/eco.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_ECO_DIR)/eco.log,$(BUGFIX_ECO_OUTPUTS))
	$(BUGFIX_ENV) PLACE_DIR=$(BUGFIX_SPARE_DIR) ECO_CHECK=1 LEVEL_STAGE=flow/eco.tcl $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl \
		2>&1 | tee $(BUGFIX_ECO_DIR)/eco_check.log || { rm -f $(BUGFIX_ECO_OUTPUTS); exit 1; }

bugfix-eco: $(BUGFIX_ECO_DIR)/jtp_eco.odb

$(BUGFIX_FINAL_OUTPUTS) &: $(BUGFIX_FINAL_DIR)/inputs.sha256
	$(call bugfix_stage,flow/final.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_FINAL_DIR)/final.log,$(BUGFIX_FINAL_OUTPUTS))

# Whether the group's two masters are still the tree's leaf buffer and the delay cell that hold repair used most
$(BUGFIX_MASTERS_OUTPUTS): $(BUGFIX_FINAL_DIR)/masters_inputs.sha256
	$(call bugfix_stage,flow/compact/spare_report.tcl,$(BUGFIX_SPARE_DIR),$(BUGFIX_FINAL_DIR)/spare_masters.log,$@,\
		SPARE_REPORT=masters SPARE_DATABASE=$(BUGFIX_FINAL_DIR)/jtp.odb SPARE_OUTPUT=$@)

bugfix-final: $(BUGFIX_FINAL_DIR)/jtp.def $(BUGFIX_MASTERS_OUTPUTS)

$(BUGFIX_FINAL_DIR)/jtp.gds: $(BUGFIX_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(BUGFIX_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(BUGFIX_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

bugfix-gds: $(BUGFIX_FINAL_DIR)/jtp.gds

bugfix: $(BUGFIX_FINAL_DIR)/jtp.gds $(BUGFIX_MASTERS_OUTPUTS) $(BUGFIX_TAPS_OUTPUTS)

# Hand-off views of release 2.2, each corner in a run of its own
BUGFIX_VIEWS_DIR ?= $(BUGFIX_FINAL_DIR)/views
BUGFIX_COMMITTED_VIEWS_DIR ?= views/release_2.2

.PHONY: bugfix-views bugfix-views-commit bugfix-picture

bugfix-views: $(BUGFIX_FINAL_DIR)/jtp.gds
	rm -rf $(BUGFIX_VIEWS_DIR)
	mkdir -p $(BUGFIX_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(BUGFIX_FINAL_DIR) VIEWS_DIR=$(BUGFIX_VIEWS_DIR) LIBERTY_DIR=$(BUGFIX_LIBERTY_DIR) \
			$(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 | tee $(BUGFIX_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(BUGFIX_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(BUGFIX_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

bugfix-views-commit: bugfix-views
	mkdir -p $(BUGFIX_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(BUGFIX_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(BUGFIX_COMMITTED_VIEWS_DIR)/

# Picture of release 2.2's layout with the spare groups marked, cut to eight colours
doc/bugfix_layout.png: scripts/eco1_picture.py $(BUGFIX_FINAL_DIR)/jtp.gds $(BUGFIX_FINAL_DIR)/jtp.def
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(BUGFIX_FINAL_DIR)/jtp.gds --def $(BUGFIX_FINAL_DIR)/jtp.def --out $@ \
		--mark-um 16 'spare_*'
	$(IMAGEMAGICK) $@ -colors 8 $@

bugfix-picture: doc/bugfix_layout.png
