# Release 2.1: power recovery on the compact derivative, level jtp_low_power
# Release 2.0's stages on release 2.0's die, with the netlist of the power-patched sources and a power recovery stage
# between the clock tree and global routing. Every folder lies under $(LOW_POWER_DIR).

LOW_POWER_DIR ?= build/low_power
LOW_POWER_SETTINGS := flow/low_power/settings.tcl
LOW_POWER_NETLIST := $(LOW_POWER_SYNTH_DIR)/jtp.v
LOW_POWER_FLOORPLAN_DIR := $(LOW_POWER_DIR)/floorplan
LOW_POWER_PINS_DIR := $(LOW_POWER_DIR)/pins
LOW_POWER_PLACE_DIR := $(LOW_POWER_DIR)/place
LOW_POWER_SPARE_DIR := $(LOW_POWER_DIR)/spares
LOW_POWER_CTS_DIR := $(LOW_POWER_DIR)/cts
LOW_POWER_RECOVER_DIR := $(LOW_POWER_DIR)/recover
LOW_POWER_ROUTE_DIR := $(LOW_POWER_DIR)/route
LOW_POWER_ECO_DIR := $(LOW_POWER_DIR)/eco
LOW_POWER_FINAL_DIR := $(LOW_POWER_DIR)/final
# The timing set-up writes its mended SRAM views here, so that the level writes nothing outside its folder.
LOW_POWER_LIBERTY_DIR := $(LOW_POWER_DIR)/liberty

# Every stage of the level reads the stage runner and the level's settings
LOW_POWER_LEVEL_FILES := flow/level_stage.tcl $(COMPACT_SETTINGS) $(LOW_POWER_SETTINGS)
LOW_POWER_STAGE_FILES := $(STAGE_FILES) $(LOW_POWER_LEVEL_FILES)
LOW_POWER_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/settings.tcl $(LOW_POWER_LEVEL_FILES) \
	$(TECH_FILES) $(LOW_POWER_NETLIST) $(SDC)
LOW_POWER_PINS_INPUTS := flow/low_power/pins.tcl flow/low_power/pin_shapes.txt flow/settings.tcl $(LOW_POWER_LEVEL_FILES) \
	$(TECH_FILES) $(LOW_POWER_FLOORPLAN_DIR)/jtp.odb
LOW_POWER_PLACE_INPUTS := flow/place.tcl flow/scan.tcl flow/settings.tcl $(LOW_POWER_LEVEL_FILES) $(TECH_FILES) $(SDC) \
	$(LOW_POWER_PINS_DIR)/jtp.odb
LOW_POWER_SPARE_INPUTS := flow/compact/spares.tcl flow/eco2_spares.tcl flow/settings.tcl $(LOW_POWER_LEVEL_FILES) \
	$(TECH_FILES) $(SDC) $(LOW_POWER_PLACE_DIR)/jtp_placed.odb $(LOW_POWER_PLACE_DIR)/chains.txt
LOW_POWER_CTS_INPUTS := flow/cts.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_SPARE_DIR)/jtp_placed.odb
LOW_POWER_TAPS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(LOW_POWER_STAGE_FILES) \
	$(LOW_POWER_CTS_DIR)/jtp_cts.odb $(LOW_POWER_SPARE_DIR)/reports/groups.txt
LOW_POWER_RECOVER_INPUTS := flow/low_power/recover.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_CTS_DIR)/jtp_cts.odb
LOW_POWER_GLOBAL_ROUTE_INPUTS := flow/global_route.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_RECOVER_DIR)/jtp_cts.odb
LOW_POWER_ROUTE_INPUTS := flow/route.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_ROUTE_DIR)/jtp_global.odb
LOW_POWER_ECO_INPUTS := flow/eco.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_ROUTE_DIR)/jtp_routed.odb
LOW_POWER_FINAL_INPUTS := flow/final.tcl $(LOW_POWER_STAGE_FILES) $(LOW_POWER_ECO_DIR)/jtp_eco.odb
LOW_POWER_MASTERS_INPUTS := flow/compact/spare_report.tcl flow/eco2_spares.tcl $(LOW_POWER_STAGE_FILES) \
	$(LOW_POWER_FINAL_DIR)/jtp.odb
LOW_POWER_GDS_INPUTS := flow/gds.py $(LOW_POWER_FINAL_DIR)/jtp.def

LOW_POWER_FLOORPLAN_OUTPUTS := $(addprefix $(LOW_POWER_FLOORPLAN_DIR)/,jtp.odb jtp.def jtp.v)
LOW_POWER_PINS_OUTPUTS := $(addprefix $(LOW_POWER_PINS_DIR)/,jtp.odb jtp.def jtp.v)
LOW_POWER_PLACE_OUTPUTS := $(addprefix $(LOW_POWER_PLACE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt)
LOW_POWER_SPARE_OUTPUTS := $(addprefix $(LOW_POWER_SPARE_DIR)/,jtp_placed.odb jtp_placed.def jtp_placed.v chains.txt \
	reports/groups.txt)
LOW_POWER_CTS_OUTPUTS := $(addprefix $(LOW_POWER_CTS_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v jtp_cts.sdc)
LOW_POWER_TAPS_OUTPUTS := $(LOW_POWER_CTS_DIR)/reports/spare_clock_taps.txt
LOW_POWER_RECOVER_OUTPUTS := $(addprefix $(LOW_POWER_RECOVER_DIR)/,jtp_cts.odb jtp_cts.def jtp_cts.v)
LOW_POWER_GLOBAL_ROUTE_OUTPUTS := $(addprefix $(LOW_POWER_ROUTE_DIR)/,jtp_global.odb jtp_global.def)
LOW_POWER_ROUTE_OUTPUTS := $(addprefix $(LOW_POWER_ROUTE_DIR)/,jtp_routed.odb jtp_routed.def)
LOW_POWER_ECO_OUTPUTS := $(LOW_POWER_ECO_DIR)/jtp_eco.odb
LOW_POWER_FINAL_OUTPUTS := $(addprefix $(LOW_POWER_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef \
	jtp_slow.spef jtp_fast.spef)
LOW_POWER_MASTERS_OUTPUTS := $(LOW_POWER_FINAL_DIR)/reports/spare_masters.txt

# Folders and settings of every stage of the level
LOW_POWER_ENV = LEVEL_SETTINGS=$(LOW_POWER_SETTINGS) NETLIST=$(LOW_POWER_NETLIST) FLOORPLAN_DIR=$(LOW_POWER_FLOORPLAN_DIR) \
	CTS_DIR=$(LOW_POWER_CTS_DIR) ROUTE_DIR=$(LOW_POWER_ROUTE_DIR) ECO_DIR=$(LOW_POWER_ECO_DIR) \
	FINAL_DIR=$(LOW_POWER_FINAL_DIR) LIBERTY_DIR=$(LOW_POWER_LIBERTY_DIR) SPARE_DIR=$(LOW_POWER_SPARE_DIR)

# Run one stage of the level: $(call low_power_stage,SCRIPT,PLACE_DIR,LOG,OUTPUTS,MORE SETTINGS)
# The placement stage writes to the placement folder, and the stages after it read the spare stage's placement.
define low_power_stage
	rm -f $(4)
	mkdir -p $(dir $(3))
	$(LOW_POWER_ENV) PLACE_DIR=$(2) $(5) LEVEL_STAGE=$(1) $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl 2>&1 | tee $(3) \
		|| { rm -f $(4); exit 1; }
endef

.PHONY: low-power low-power-floorplan low-power-pins low-power-place low-power-spares low-power-cts low-power-recover \
	low-power-global-route low-power-route low-power-eco low-power-final low-power-gds

$(LOW_POWER_FLOORPLAN_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_FLOORPLAN_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_FLOORPLAN_INPUTS))

$(LOW_POWER_PINS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_PINS_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_PINS_INPUTS))

$(LOW_POWER_PLACE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_PLACE_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_PLACE_INPUTS))

$(LOW_POWER_SPARE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_SPARE_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_SPARE_INPUTS))

$(LOW_POWER_CTS_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_CTS_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_CTS_INPUTS))

$(LOW_POWER_CTS_DIR)/taps_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_TAPS_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_TAPS_INPUTS))

$(LOW_POWER_RECOVER_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_RECOVER_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_RECOVER_INPUTS))

$(LOW_POWER_ROUTE_DIR)/global_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_GLOBAL_ROUTE_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_GLOBAL_ROUTE_INPUTS))

$(LOW_POWER_ROUTE_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_ROUTE_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_ROUTE_INPUTS))

$(LOW_POWER_ECO_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_ECO_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_ECO_INPUTS))

$(LOW_POWER_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_FINAL_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_FINAL_INPUTS))

$(LOW_POWER_FINAL_DIR)/masters_inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(LOW_POWER_MASTERS_INPUTS)) FORCE
	$(call stamp,$(LOW_POWER_MASTERS_INPUTS))

$(LOW_POWER_FINAL_DIR)/gds_inputs.sha256: $(LOW_POWER_GDS_INPUTS) FORCE
	$(call stamp,$(LOW_POWER_GDS_INPUTS))

# Floorplan on release 2.0's core, scan swap and power grid
$(LOW_POWER_FLOORPLAN_OUTPUTS) &: $(LOW_POWER_FLOORPLAN_DIR)/inputs.sha256
	$(call low_power_stage,flow/floorplan.tcl,$(LOW_POWER_PLACE_DIR),$(LOW_POWER_FLOORPLAN_DIR)/floorplan.log,$(LOW_POWER_FLOORPLAN_OUTPUTS))

low-power-floorplan: $(LOW_POWER_FLOORPLAN_DIR)/jtp.odb

# Signal pins on release 2.0's shapes
# The pin placer spaces the pins by the level's own netlist, so the stage puts every pin back on its shape in
# release 2.0's final layout, which flow/low_power/pin_shapes.txt holds.
$(LOW_POWER_PINS_OUTPUTS) &: $(LOW_POWER_PINS_DIR)/inputs.sha256
	$(call low_power_stage,flow/low_power/pins.tcl,$(LOW_POWER_PLACE_DIR),$(LOW_POWER_PINS_DIR)/pins.log,$(LOW_POWER_PINS_OUTPUTS),\
		PINS_DIR=$(LOW_POWER_PINS_DIR))

low-power-pins: $(LOW_POWER_PINS_DIR)/jtp.odb

# Placement, chain stitching and repair, from the floorplan with its pins in order
$(LOW_POWER_PLACE_OUTPUTS) &: $(LOW_POWER_PLACE_DIR)/inputs.sha256
	$(call low_power_stage,flow/place.tcl,$(LOW_POWER_PLACE_DIR),$(LOW_POWER_PLACE_DIR)/place.log,$(LOW_POWER_PLACE_OUTPUTS),\
		FLOORPLAN_DIR=$(LOW_POWER_PINS_DIR))

low-power-place: $(LOW_POWER_PLACE_DIR)/jtp_placed.def

# Spare groups on the placed design, locked and dont_touch before the clock tree
$(LOW_POWER_SPARE_OUTPUTS) &: $(LOW_POWER_SPARE_DIR)/inputs.sha256
	$(call low_power_stage,flow/compact/spares.tcl,$(LOW_POWER_PLACE_DIR),$(LOW_POWER_SPARE_DIR)/spares.log,$(LOW_POWER_SPARE_OUTPUTS))

low-power-spares: $(LOW_POWER_SPARE_DIR)/jtp_placed.def

# Clock tree and repair at both corners, then the spare groups' nearest clock leaves
$(LOW_POWER_CTS_OUTPUTS) &: $(LOW_POWER_CTS_DIR)/inputs.sha256
	$(call low_power_stage,flow/cts.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_CTS_DIR)/cts.log,$(LOW_POWER_CTS_OUTPUTS))

$(LOW_POWER_TAPS_OUTPUTS): $(LOW_POWER_CTS_DIR)/taps_inputs.sha256
	$(call low_power_stage,flow/compact/spare_report.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_CTS_DIR)/spare_taps.log,$@,\
		SPARE_REPORT=taps SPARE_DATABASE=$(LOW_POWER_CTS_DIR)/jtp_cts.odb SPARE_GROUPS=$(LOW_POWER_SPARE_DIR)/reports/groups.txt SPARE_OUTPUT=$@)

low-power-cts: $(LOW_POWER_CTS_DIR)/jtp_cts.odb $(LOW_POWER_TAPS_OUTPUTS)

# Power recovery on the tree's netlist, down to the level's setup floor
# It runs before global routing, so that the routing estimate and the extraction read the same netlist.
$(LOW_POWER_RECOVER_OUTPUTS) &: $(LOW_POWER_RECOVER_DIR)/inputs.sha256
	$(call low_power_stage,flow/low_power/recover.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_RECOVER_DIR)/recover.log,\
		$(LOW_POWER_RECOVER_OUTPUTS),RECOVER_DIR=$(LOW_POWER_RECOVER_DIR))

low-power-recover: $(LOW_POWER_RECOVER_DIR)/jtp_cts.odb

$(LOW_POWER_GLOBAL_ROUTE_OUTPUTS) &: $(LOW_POWER_ROUTE_DIR)/global_inputs.sha256
	$(call low_power_stage,flow/global_route.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_ROUTE_DIR)/global_route.log,\
		$(LOW_POWER_GLOBAL_ROUTE_OUTPUTS),CTS_DIR=$(LOW_POWER_RECOVER_DIR))

low-power-global-route: $(LOW_POWER_ROUTE_DIR)/jtp_global.odb $(LOW_POWER_TAPS_OUTPUTS)

$(LOW_POWER_ROUTE_OUTPUTS) &: $(LOW_POWER_ROUTE_DIR)/inputs.sha256
	$(call low_power_stage,flow/route.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_ROUTE_DIR)/route.log,$(LOW_POWER_ROUTE_OUTPUTS))

low-power-route: $(LOW_POWER_ROUTE_DIR)/jtp_routed.odb

# Repair on extracted wires and re-route, and check it in a second session
$(LOW_POWER_ECO_OUTPUTS) &: $(LOW_POWER_ECO_DIR)/inputs.sha256
	$(call low_power_stage,flow/eco.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_ECO_DIR)/eco.log,$(LOW_POWER_ECO_OUTPUTS))
	$(LOW_POWER_ENV) PLACE_DIR=$(LOW_POWER_SPARE_DIR) ECO_CHECK=1 LEVEL_STAGE=flow/eco.tcl $(PNR) $(PNR_FLAGS) -exit flow/level_stage.tcl \
		2>&1 | tee $(LOW_POWER_ECO_DIR)/eco_check.log || { rm -f $(LOW_POWER_ECO_OUTPUTS); exit 1; }

low-power-eco: $(LOW_POWER_ECO_DIR)/jtp_eco.odb

$(LOW_POWER_FINAL_OUTPUTS) &: $(LOW_POWER_FINAL_DIR)/inputs.sha256
	$(call low_power_stage,flow/final.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_FINAL_DIR)/final.log,$(LOW_POWER_FINAL_OUTPUTS))

# Whether the group's two masters are still the tree's leaf buffer and the delay cell that hold repair used most
$(LOW_POWER_MASTERS_OUTPUTS): $(LOW_POWER_FINAL_DIR)/masters_inputs.sha256
	$(call low_power_stage,flow/compact/spare_report.tcl,$(LOW_POWER_SPARE_DIR),$(LOW_POWER_FINAL_DIR)/spare_masters.log,$@,\
		SPARE_REPORT=masters SPARE_DATABASE=$(LOW_POWER_FINAL_DIR)/jtp.odb SPARE_OUTPUT=$@)

low-power-final: $(LOW_POWER_FINAL_DIR)/jtp.def $(LOW_POWER_MASTERS_OUTPUTS)

$(LOW_POWER_FINAL_DIR)/jtp.gds: $(LOW_POWER_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(LOW_POWER_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(LOW_POWER_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

low-power-gds: $(LOW_POWER_FINAL_DIR)/jtp.gds

low-power: $(LOW_POWER_FINAL_DIR)/jtp.gds $(LOW_POWER_MASTERS_OUTPUTS) $(LOW_POWER_TAPS_OUTPUTS)

# Hand-off views of release 2.1, each corner in a run of its own
LOW_POWER_VIEWS_DIR ?= $(LOW_POWER_FINAL_DIR)/views
LOW_POWER_COMMITTED_VIEWS_DIR ?= views/release_2.1

.PHONY: low-power-views low-power-views-commit low-power-picture

low-power-views: $(LOW_POWER_FINAL_DIR)/jtp.gds
	rm -rf $(LOW_POWER_VIEWS_DIR)
	mkdir -p $(LOW_POWER_VIEWS_DIR)/work
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner FINAL_DIR=$(LOW_POWER_FINAL_DIR) VIEWS_DIR=$(LOW_POWER_VIEWS_DIR) LIBERTY_DIR=$(LOW_POWER_LIBERTY_DIR) \
			$(PNR) $(PNR_FLAGS) -exit flow/views.tcl 2>&1 | tee $(LOW_POWER_VIEWS_DIR)/work/$$corner.log || exit 1; \
	done
	cd $(LOW_POWER_VIEWS_DIR) && for file in $(COMMITTED_VIEWS) jtp.gds jtp.v jtp_power.v jtp.spef jtp_func.sdc jtp_shift.sdc README.txt; do \
		test -s $$file || { echo "views: FAIL: $(LOW_POWER_VIEWS_DIR)/$$file is missing"; exit 1; }; \
	done

low-power-views-commit: low-power-views
	mkdir -p $(LOW_POWER_COMMITTED_VIEWS_DIR)
	cp $(addprefix $(LOW_POWER_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(LOW_POWER_COMMITTED_VIEWS_DIR)/

# Picture of release 2.1's layout with the spare groups marked, cut to eight colours
doc/low_power_layout.png: scripts/eco1_picture.py $(LOW_POWER_FINAL_DIR)/jtp.gds $(LOW_POWER_FINAL_DIR)/jtp.def
	$(GDS_PYTHON) scripts/eco1_picture.py --gds $(LOW_POWER_FINAL_DIR)/jtp.gds --def $(LOW_POWER_FINAL_DIR)/jtp.def --out $@ \
		--mark-um 16 'spare_*'
	$(IMAGEMAGICK) $@ -colors 8 $@

low-power-picture: doc/low_power_layout.png

# Pin shapes of release 2.0, committed for the pin stage
.PHONY: low-power-pin-shapes
low-power-pin-shapes: flow/low_power/pin_shapes.tcl
	test -f $(COMPACT_FINAL_DIR)/jtp.odb
	$(PNR) $(PNR_FLAGS) -exit flow/low_power/pin_shapes.tcl 2>&1 | tee $(LOW_POWER_DIR)/pin_shapes.log
