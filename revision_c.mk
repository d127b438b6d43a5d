# Revision C: the frozen sources with revision B1's patches and then revision C's own, in a copy

REVISION_C_DIR = build/revision_c
REVISION_C_PATCHES = $(ECO_B1_PATCHES) $(wildcard revision_c/*.patch)
REVISION_C_STAMP = $(REVISION_C_DIR)/patched.stamp
REVISION_C_SUMS = $(REVISION_C_DIR)/originals.sha1
SIGNOFF_CONFIG_C = signoff/dpt-c.toml
# Hold buffers of revision C's layout at most (specification, section Revision C)
C_HOLD_BUFFER_LIMIT = 6000

C_RTL_SOURCES = $(patsubst rtl/%,$(REVISION_C_DIR)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: revision-c function-c

$(REVISION_C_SUMS): eco-b1-force
	mkdir -p $(@D)
	find $(ECO_B1_FOLDERS) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | LC_ALL=C sort \
		| xargs sha1sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

# B1's patches go first, in their own order, and revision C's follow. No fuzz, as for B1.
$(REVISION_C_STAMP): $(REVISION_C_PATCHES) $(REVISION_C_SUMS)
	rm -f $@
	rm -rf $(addprefix $(REVISION_C_DIR)/,$(ECO_B1_FOLDERS))
	cp -R $(ECO_B1_FOLDERS) $(REVISION_C_DIR)/
	find $(REVISION_C_DIR) -depth \( -name __pycache__ -o -name .pytest_cache \) -exec rm -rf {} +
	for patch in $(REVISION_C_PATCHES); do \
		patch -d $(REVISION_C_DIR) -p1 -F0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$$patch \
			|| { echo "revision-c: $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

revision-c: $(REVISION_C_STAMP)

# The copy is made anew whenever any original changes, so synthesis goes by the patched RTL's content.
C_RTL_SUMS = $(REVISION_C_DIR)/rtl.sha1

$(C_RTL_SUMS): $(REVISION_C_STAMP)
	cd $(REVISION_C_DIR) && sha1sum rtl/*.sv > rtl.sha1.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Design rules and testbench of revision C on its copy
function-c: eco-b1 revision-c
	$(SIGNOFF) run $(SIGNOFF_CONFIG_C) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-c
