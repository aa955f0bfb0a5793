# Release 2.1 sources

LOW_POWER_DIR ?= build/low_power
LOW_POWER_SRC := $(LOW_POWER_DIR)/src
LOW_POWER_PATCHES := $(wildcard eco/low_power_rtl.patch)
LOW_POWER_SOURCE_INPUTS := $(LOW_POWER_PATCHES) eco/low_power.mk $(ECO3_SRC)/.inputs.sha256
LOW_POWER_RTL = $(sort $(wildcard $(LOW_POWER_SRC)/rtl/*.v))

.PHONY: low-power-sources low-power-force

# Content stamp of the inputs, release 1.3's sources by their own stamp
$(LOW_POWER_SRC)/.inputs.sha256: $(LOW_POWER_SOURCE_INPUTS) low-power-force
	@mkdir -p $(@D)
	@sha256sum $(LOW_POWER_SOURCE_INPUTS) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "low-power: inputs changed"; fi

# Release 1.3's sources with the power patch on the RTL
# The testbench, model and vectors stay release 1.3's.
$(LOW_POWER_SRC)/.complete: $(LOW_POWER_SRC)/.inputs.sha256 $(ECO3_SRC)/.complete
	find $(LOW_POWER_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha256 -exec rm -rf {} +
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $(ECO3_SRC)/tests $(LOW_POWER_SRC)/
	rm -rf $(LOW_POWER_SRC)/model/__pycache__
	for patch in $(LOW_POWER_PATCHES); do \
		echo "low-power: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(LOW_POWER_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(LOW_POWER_SRC) -name '*.rej' -o -name '*.orig')"
	touch $@

low-power-sources: $(LOW_POWER_SRC)/.complete
