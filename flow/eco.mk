# Squelch ECO sources: the frozen RTL and bench, copied under build/ with the
# patches in eco/ applied in name order. The frozen files stay untouched, so
# the frozen database still rebuilds from them.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco-src

$(ECO_SRC).key: FORCE
	@mkdir -p $(dir $@)
	@$(call stage_key,$@,patch,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC).key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/applied
