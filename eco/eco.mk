# Release 1.6: release 1.5's routed databases changed by a scripted ECO. The release's RTL, bench, model
# and flow stay as they are; the patches in eco/ apply to a copy under $(ECO_BUILD)/src.
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(wildcard rtl/*.v model/* tb/* tests/*.sv)

# patched sources
$(ECO_SRC)/patched.sha: FORCE
	$(call content_hash,$@,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.sha
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $@
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp tests/*.sv $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

include eco/bench.mk
