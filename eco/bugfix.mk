# Release 2.2 sources

BUGFIX_DIR ?= build/bugfix
BUGFIX_SRC := $(BUGFIX_DIR)/src
BUGFIX_PATCHES := eco/bugfix_rtl.patch eco/bugfix_tb.patch
BUGFIX_SOURCE_INPUTS := $(BUGFIX_PATCHES) eco/bugfix.mk $(LOW_POWER_SRC)/.inputs.sha256
BUGFIX_RTL = $(sort $(wildcard $(BUGFIX_SRC)/rtl/*.v))

.PHONY: bugfix-sources bugfix-force

# Content stamp of the inputs, release 2.1's sources by their own stamp
$(BUGFIX_SRC)/.inputs.sha256: $(BUGFIX_SOURCE_INPUTS) bugfix-force
	@mkdir -p $(@D)
	@sha256sum $(BUGFIX_SOURCE_INPUTS) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bugfix: inputs changed"; fi

# Release 2.1's sources with the mend of the RTL and the new tests of the testbench
$(BUGFIX_SRC)/.complete: $(BUGFIX_SRC)/.inputs.sha256 $(LOW_POWER_SRC)/.complete
	find $(BUGFIX_SRC) -mindepth 1 -maxdepth 1 ! -name .inputs.sha256 -exec rm -rf {} +
	cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_SRC)/tb $(LOW_POWER_SRC)/model $(LOW_POWER_SRC)/tests $(BUGFIX_SRC)/
	rm -rf $(BUGFIX_SRC)/model/__pycache__
	for patch in $(BUGFIX_PATCHES); do \
		echo "bugfix: applying $$patch"; \
		patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(BUGFIX_SRC) < $$patch || exit 1; \
	done
	test -z "$$(find $(BUGFIX_SRC) -name '*.rej' -o -name '*.orig')"
	touch $@

bugfix-sources: $(BUGFIX_SRC)/.complete
