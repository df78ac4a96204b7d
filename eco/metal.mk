# Release 1.4: the release 1.1 sources with the patches of eco/metal/ applied
#
# The copy starts from the 1.1 copy, so the 1.0 and 1.1 files stay as they
# are. The patches live in a folder of their own, where the glob of eco.mk
# does not see them.

METAL_SRC := $(BUILD)/metal/src
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_FAULT_PATCHES := $(wildcard eco/metal/faults/*.patch)
$(call content_list,METAL_PATCHES)
$(call content_list,METAL_FAULT_PATCHES)

.PHONY: metal-src

metal-src: $(METAL_SRC)/.applied

$(METAL_SRC)/.applied: $(ECO_SRC)/.applied $(call content,$(METAL_PATCHES) eco/metal.mk)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	cp -r $(ECO_SRC)/tests/cases $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(METAL_SRC) < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && $(PYTHON) -m model.gen_cases && $(PYTHON) -m model.gen_cluster_cases
	touch $@

# Faults for the 1.4 configurations: the 1.0 and 1.1 faults moved onto the
# copy. A 1.1 fault that edits the SATURATE update line no longer applies
# there and is replaced by the file of the same name in eco/metal/faults/.
# Every fault must still apply to the copy, so a stale one stops the build
# here and not in the sign-off.
METAL_FAULTS := $(BUILD)/metal/faults

# patch won't follow the build folder's symbolic link from the top, so the
# check runs inside the copy and strips a/ and the copy's own path
METAL_STRIP := $(words a $(subst /, ,$(METAL_SRC)))

.PHONY: metal-faults

metal-faults: $(METAL_FAULTS)/.written

$(METAL_FAULTS)/.written: $(METAL_SRC)/.applied \
		$(call content,$(wildcard tests/faults/*.patch eco/faults/*.patch eco/metal/faults/*.patch) eco/metal.mk)
	rm -rf $(METAL_FAULTS)
	mkdir -p $(METAL_FAULTS)
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/(rtl|tb|model|tests)/#\1 \2/$(METAL_SRC)/\3/#' $$fault > $(METAL_FAULTS)/$$(basename $$fault); \
	done
	for fault in eco/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/$(ECO_SRC)/#\1 \2/$(METAL_SRC)/#' $$fault > $(METAL_FAULTS)/$$(basename $$fault); \
	done
	$(if $(wildcard eco/metal/faults/*.patch),cp eco/metal/faults/*.patch $(METAL_FAULTS)/)
	for fault in $(METAL_FAULTS)/*.patch; do \
		patch -p$(METAL_STRIP) --dry-run --forward -s -d $(METAL_SRC) < $$fault > /dev/null \
			|| { echo "$$fault does not apply to $(METAL_SRC)"; exit 1; }; \
	done
	touch $@
