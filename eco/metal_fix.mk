# Metal-only fix stage

METAL_FIX_START ?= build/eco2/final/jtp.odb
METAL_FIX_EDIT ?=
METAL_FIX_DIR ?= build/metal_fix
METAL_FIX_FINAL_DIR = $(METAL_FIX_DIR)/final
# The timing set-up writes its mended SRAM views here, so that a fix writes nothing outside its own folder.
METAL_FIX_LIBERTY_DIR = $(METAL_FIX_DIR)/liberty
METAL_FIX_INPUTS = flow/metal_fix.tcl flow/metal_fix_edit.tcl scripts/rerouted_nets.py $(STAGE_FILES) $(METAL_FIX_START) $(METAL_FIX_EDIT)
METAL_FIX_OUTPUTS = $(addprefix $(METAL_FIX_DIR)/,jtp_eco.odb jtp_eco.def)
METAL_FIX_FINAL_INPUTS = flow/final.tcl $(STAGE_FILES) $(METAL_FIX_DIR)/jtp_eco.odb
METAL_FIX_FINAL_OUTPUTS = $(addprefix $(METAL_FIX_FINAL_DIR)/,jtp.odb jtp.def jtp.v jtp_power.v jtp.sdc jtp.spef \
	jtp_slow.spef jtp_fast.spef)

.PHONY: metal-fix metal-fix-trial metal-fix-trial-signoff

# The start database is hashed but is no prerequisite, so that a fix never sets off a rebuild of the release it starts from.
$(METAL_FIX_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl $(METAL_FIX_START),$(METAL_FIX_INPUTS)) FORCE
	$(call stamp,$(METAL_FIX_INPUTS))

$(METAL_FIX_FINAL_DIR)/inputs.sha256: $(filter-out $(TECH_DIR)/tracks.tcl,$(METAL_FIX_FINAL_INPUTS)) FORCE
	$(call stamp,$(METAL_FIX_FINAL_INPUTS))

$(METAL_FIX_FINAL_DIR)/gds_inputs.sha256: flow/gds.py $(METAL_FIX_FINAL_DIR)/jtp.def FORCE
	$(call stamp,flow/gds.py $(METAL_FIX_FINAL_DIR)/jtp.def)

# Edit the routed layout as the fix file says and route the touched nets
$(METAL_FIX_OUTPUTS) &: $(METAL_FIX_DIR)/inputs.sha256
	rm -f $(METAL_FIX_OUTPUTS)
	METAL_FIX_START=$(METAL_FIX_START) METAL_FIX_EDIT=$(METAL_FIX_EDIT) METAL_FIX_DIR=$(METAL_FIX_DIR) \
		LIBERTY_DIR=$(METAL_FIX_LIBERTY_DIR) $(PNR) $(PNR_FLAGS) -exit flow/metal_fix.tcl 2>&1 \
		| tee $(METAL_FIX_DIR)/metal_fix.log || { rm -f $(METAL_FIX_OUTPUTS); exit 1; }

# Check and time the fixed layout with the flow's final stage
$(METAL_FIX_FINAL_OUTPUTS) &: $(METAL_FIX_FINAL_DIR)/inputs.sha256
	rm -f $(METAL_FIX_FINAL_OUTPUTS)
	ECO_DIR=$(METAL_FIX_DIR) FINAL_DIR=$(METAL_FIX_FINAL_DIR) LIBERTY_DIR=$(METAL_FIX_LIBERTY_DIR) \
		$(PNR) $(PNR_FLAGS) -exit flow/final.tcl 2>&1 | tee $(METAL_FIX_FINAL_DIR)/final.log \
		|| { rm -f $(METAL_FIX_FINAL_OUTPUTS); exit 1; }

$(METAL_FIX_FINAL_DIR)/jtp.gds: $(METAL_FIX_FINAL_DIR)/gds_inputs.sha256
	rm -f $@
	$(GDS_PYTHON) flow/gds.py $(METAL_FIX_FINAL_DIR)/jtp.def $@ 2>&1 | tee $(METAL_FIX_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }

# Give the fix file as METAL_FIX_EDIT, and a folder of its own as METAL_FIX_DIR
metal-fix: $(METAL_FIX_FINAL_DIR)/jtp.gds

# Trial on a copy of release 1.2
# The trial starts from a copy of the released database, so that nothing it does can reach build/eco2. The copy is
# no make prerequisite, for the same reason as the start of the stage.
METAL_FIX_TRIAL_DIR ?= build/metal_fix_trial
METAL_FIX_TRIAL_RELEASE ?= build/eco2/final/jtp.odb

metal-fix-trial:
	test -f $(METAL_FIX_TRIAL_RELEASE) || { echo "metal-fix-trial: FAIL: no release database $(METAL_FIX_TRIAL_RELEASE)"; exit 1; }
	mkdir -p $(METAL_FIX_TRIAL_DIR)
	cp $(METAL_FIX_TRIAL_RELEASE) $(METAL_FIX_TRIAL_DIR)/jtp_start.odb
	$(MAKE) --no-print-directory metal-fix METAL_FIX_START=$(METAL_FIX_TRIAL_DIR)/jtp_start.odb \
		METAL_FIX_EDIT=tests/cases/metal_fix_trial.tcl METAL_FIX_DIR=$(METAL_FIX_TRIAL_DIR)

metal-fix-trial-signoff: metal-fix-trial
	$(SIGNOFF) run signoff/jtp_metal_fix_trial.toml --only frozen,equiv,routing -j 4 --out build/signoff_metal_fix_trial
