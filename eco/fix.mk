# Release 1.8: the release 1.5 sources with the repairs of eco/fix/
#
# The copy holds the 1.5 RTL and the 1.4 model, benches and cases with the
# patches applied, and the cases are generated again from the patched model.

FIX_SRC := $(BUILD)/fix/src
FIX_PATCHES := $(sort $(wildcard eco/fix/*.patch))
FIX_FAULT_PATCHES := $(wildcard eco/fix/faults/*.patch)
$(call content_list,FIX_PATCHES)
$(call content_list,FIX_FAULT_PATCHES)

.PHONY: fix-src fix-faults

fix-src: $(FIX_SRC)/.applied

$(FIX_SRC)/.applied: $(LP_SRC)/.applied $(METAL_SRC)/.applied $(call content,$(FIX_PATCHES) eco/fix.mk)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)/tests
	cp -r $(LP_SRC)/rtl $(METAL_SRC)/model $(METAL_SRC)/tb $(FIX_SRC)/
	cp -r $(METAL_SRC)/tests/cases $(FIX_SRC)/tests/
	for patch in $(FIX_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(FIX_SRC) < $$patch || exit 1; \
	done
	cd $(FIX_SRC) && $(PYTHON) -m model.gen_cases && $(PYTHON) -m model.gen_cluster_cases
	touch $@

# Faults for the 1.8 configurations: the 1.5 faults moved onto the copy, and
# the faults of the repairs
FIX_FAULTS := $(BUILD)/fix/faults
FIX_STRIP := $(words a $(subst /, ,$(FIX_SRC)))

fix-faults: $(FIX_FAULTS)/.written

$(FIX_FAULTS)/.written: $(FIX_SRC)/.applied $(LP_FAULTS)/.written $(call content,$(FIX_FAULT_PATCHES) eco/fix.mk)
	rm -rf $(FIX_FAULTS)
	mkdir -p $(FIX_FAULTS)
	for fault in $(LP_FAULTS)/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/$(LP_SRC)/#\1 \2/$(FIX_SRC)/#' $$fault > $(FIX_FAULTS)/$$(basename $$fault); \
	done
	$(if $(FIX_FAULT_PATCHES),cp $(FIX_FAULT_PATCHES) $(FIX_FAULTS)/)
	for fault in $(FIX_FAULTS)/*.patch; do \
		patch -p$(FIX_STRIP) --dry-run --forward -s -d $(FIX_SRC) < $$fault > /dev/null \
			|| { echo "$$fault does not apply to $(FIX_SRC)"; exit 1; }; \
	done
	touch $@
