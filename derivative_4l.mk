# Derivative dpt_4l: revision C's copy with the derivative's own patches, in a copy of its own

DPT_4L_DIR = build/derivative_4l
DPT_4L_PATCHES = $(wildcard derivative_4l/*.patch)
DPT_4L_STAMP = $(DPT_4L_DIR)/patched.stamp
SIGNOFF_CONFIG_4L = signoff/dpt_4l.toml

DPT_4L_RTL_SOURCES = $(patsubst rtl/%,$(DPT_4L_DIR)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: derivative-4l function-4l

# Revision C's patched copy is taken as it is, and the derivative's patches follow, with no fuzz.
$(DPT_4L_STAMP): $(REVISION_C_STAMP) $(DPT_4L_PATCHES)
	rm -f $@
	rm -rf $(addprefix $(DPT_4L_DIR)/,$(ECO_B1_FOLDERS))
	mkdir -p $(DPT_4L_DIR)
	cp -R $(addprefix $(REVISION_C_DIR)/,$(ECO_B1_FOLDERS)) $(DPT_4L_DIR)/
	for patch in $(DPT_4L_PATCHES); do \
		patch -d $(DPT_4L_DIR) -p1 -F0 -N -s --no-backup-if-mismatch -i $(CURDIR)/$$patch \
			|| { echo "derivative-4l: $$patch does not apply" >&2; exit 1; }; \
	done
	touch $@

derivative-4l: $(DPT_4L_STAMP)

# Synthesis goes by the patched RTL's content, as for revision C.
DPT_4L_RTL_SUMS = $(DPT_4L_DIR)/rtl.sha1

$(DPT_4L_RTL_SUMS): $(DPT_4L_STAMP)
	cd $(DPT_4L_DIR) && sha1sum rtl/*.sv > rtl.sha1.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Design rules and testbench at four lanes on the derivative's copy
function-4l: eco-b1 revision-c derivative-4l
	$(SIGNOFF) run $(SIGNOFF_CONFIG_4L) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-4l
