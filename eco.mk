# Revision B1: the patched copy of the RTL, testbench and documents, and its function checks

ECO_B1_DIR = build/eco/b1
ECO_B1_PATCHES = eco/b1/rtl.patch eco/b1/bench.patch eco/b1/doc.patch
ECO_B1_FOLDERS = rtl tb doc model tests
ECO_B1_STAMP = $(ECO_B1_DIR)/patched.stamp
ECO_B1_SUMS = $(ECO_B1_DIR)/originals.sha1
SIGNOFF_CONFIG_B1 = signoff/dpt-b1.toml

# Taken from the originals, so that the list is whole before the copy exists
B1_RTL_SOURCES = $(patsubst rtl/%,$(ECO_B1_DIR)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: eco-b1 function-b1 eco-b1-force

# The originals are tracked by their checksums and never named as prerequisites, because some of them
# (the pictures in doc/) are targets of the flow, which make would otherwise rebuild first. The file
# is written only when a checksum changes, from a list of the make's own, so that makes side by side
# never mix their lists.
$(ECO_B1_SUMS): eco-b1-force
	mkdir -p $(@D)
	find $(ECO_B1_FOLDERS) -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*' | LC_ALL=C sort \
		| xargs sha1sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

eco-b1-force:

# patch takes no fuzz, and a hunk that does not apply stops make with the patch's name. The copy and its
# .rej files stay for a look, without the stamp.
$(ECO_B1_STAMP): $(ECO_B1_PATCHES) $(ECO_B1_SUMS)
	rm -f $@
	rm -rf $(addprefix $(ECO_B1_DIR)/,$(ECO_B1_FOLDERS))
	cp -R $(ECO_B1_FOLDERS) $(ECO_B1_DIR)/
	find $(ECO_B1_DIR) -depth \( -name __pycache__ -o -name .pytest_cache \) -exec rm -rf {} +
	for patch in $(ECO_B1_PATCHES); do \
		patch -d $(ECO_B1_DIR) -p1 -F0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$$patch \
			|| { echo "eco-b1: $$patch does not apply to the originals" >&2; exit 1; }; \
	done
	touch $@

eco-b1: $(ECO_B1_STAMP)

# Design rules and testbench of revision B1 on the patched copy
function-b1: eco-b1
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B1) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-b1
