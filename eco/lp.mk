# Release 1.5: the release 1.4 sources with the power changes of eco/lp/
#
# The copy holds the 1.4 RTL with the patches; the benches, cases and model
# stay those of 1.4, so the workload is the same files. The patches
# live in a folder of their own, where the globs of eco.mk and metal.mk do
# not see them.

LP_SRC := $(BUILD)/lp/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_FAULT_PATCHES := $(wildcard eco/lp/faults/*.patch)
$(call content_list,LP_PATCHES)
$(call content_list,LP_FAULT_PATCHES)

.PHONY: lp-src lp-faults

lp-src: $(LP_SRC)/.applied

$(LP_SRC)/.applied: $(METAL_SRC)/.applied $(call content,$(LP_PATCHES) eco/lp.mk)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(METAL_SRC)/rtl $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(LP_SRC) < $$patch || exit 1; \
	done
	touch $@

# Faults for the 1.5 configurations: the 1.4 faults moved onto the copy, and
# the faults of the power changes
LP_FAULTS := $(BUILD)/lp/faults
LP_STRIP := $(words a $(subst /, ,$(LP_SRC)))

lp-faults: $(LP_FAULTS)/.written

$(LP_FAULTS)/.written: $(LP_SRC)/.applied $(METAL_FAULTS)/.written \
		$(call content,$(wildcard eco/lp/faults/*.patch) eco/lp.mk)
	rm -rf $(LP_FAULTS)
	mkdir -p $(LP_FAULTS)
	for fault in $(METAL_FAULTS)/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/$(METAL_SRC)/#\1 \2/$(LP_SRC)/#' $$fault > $(LP_FAULTS)/$$(basename $$fault); \
	done
	$(if $(wildcard eco/lp/faults/*.patch),cp eco/lp/faults/*.patch $(LP_FAULTS)/)
	for fault in $(LP_FAULTS)/*.patch; do \
		patch -p$(LP_STRIP) --dry-run --forward -s -d $(LP_SRC) < $$fault > /dev/null \
			|| { echo "$$fault does not apply to $(LP_SRC)"; exit 1; }; \
	done
	touch $@
