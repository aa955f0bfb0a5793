# Release 1.3 sources

ECO3_DIR ?= build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(wildcard eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_tb.patch)
ECO3_INPUTS := $(ECO3_PATCHES) eco/eco3.mk $(ECO1_SRC)/.inputs.sha256

.PHONY: eco3-sources eco3-force

# Content stamp of the inputs, release 1.1's sources by their own stamp
$(ECO3_SRC)/.inputs.sha256: $(ECO3_INPUTS) eco3-force
	@mkdir -p $(@D)
	@sha256sum $(ECO3_INPUTS) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco3: inputs changed"; fi

# Release 1.1's patched sources with the release 1.3 patches on top
$(ECO3_SRC)/.complete: $(ECO3_SRC)/.inputs.sha256 $(ECO1_SRC)/.complete
	find $(ECO3_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO3_SRC)/
	rm -rf $(ECO3_SRC)/model/__pycache__
	for patch in $(ECO3_PATCHES); do \
		echo "eco3: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(ECO3_SRC) -name '*.rej' -o -name '*.orig')"
	touch $@

eco3-sources: $(ECO3_SRC)/.complete
