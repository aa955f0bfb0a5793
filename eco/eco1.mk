# Release 1.1 sources

ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_CASES := $(notdir $(basename $(sort $(wildcard tests/cases/*.par))))
ECO1_CASE_FILES := $(wildcard $(foreach suffix,par est sym chip res,$(addprefix tests/cases/,$(addsuffix .$(suffix),$(ECO1_CASES)))))
ECO1_INPUTS := $(ECO1_PATCHES) eco/eco1.mk $(sort $(wildcard rtl/*.v tb/*.sv model/*.py)) $(ECO1_CASE_FILES)

.PHONY: eco1-sources eco1-force

# Content stamp of the inputs
# The stamp is rewritten only when a hash changes, so the sources are built again on new content and not on a new date.
$(ECO1_SRC)/.inputs.sha256: $(ECO1_INPUTS) eco1-force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_INPUTS) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1: inputs changed"; fi

# Patched sources, with the model's expected results for every case
# Each case's chips and the first five results are compared with the committed files where the case has them.
$(ECO1_SRC)/.complete: $(ECO1_SRC)/.inputs.sha256
	find $(ECO1_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha256 -exec rm -rf {} +
	cp -r rtl tb model $(ECO1_SRC)/
	rm -rf $(ECO1_SRC)/model/__pycache__
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(ECO1_SRC) -name '*.rej' -o -name '*.orig')"
	mkdir -p $(ECO1_SRC)/tests/cases $(ECO1_SRC)/logs
	cp $(filter %.par %.est %.sym,$(ECO1_CASE_FILES)) $(ECO1_SRC)/tests/cases/
	printf '%s\n' $(ECO1_CASES) | PYTHONDONTWRITEBYTECODE=1 xargs -P 8 -I CASE sh -c \
		'python3 $(ECO1_SRC)/model/jtp_model.py --case CASE --cases tests/cases --expected $(ECO1_SRC)/tests/cases \
		> $(ECO1_SRC)/logs/CASE.log 2>&1 || { echo "eco1: FAIL: model on case CASE"; tail -n 3 $(ECO1_SRC)/logs/CASE.log; exit 1; }'
	@echo "eco1: expected results of $(words $(ECO1_CASES)) cases written to $(ECO1_SRC)/tests/cases"
	touch $@

eco1-sources: $(ECO1_SRC)/.complete
