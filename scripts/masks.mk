# Mask comparison of a metal-only change against the layout it changes

BUILD ?= build
MASKS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
MASKS_WORK := $(BUILD)/masks
MASKS_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
MASKS_TILE_RESULTS ?= $(BUILD)/vtc_tile/results/asap7/vtc_tile

MASKS_OLD_GDS ?= $(MASKS_TILE_RESULTS)/1500_spare/6_final.gds
MASKS_NEW_GDS ?= $(MASKS_TILE_RESULTS)/1500_metal/6_final.gds
MASKS_REPORT ?= $(MASKS_WORK)/masks.rpt
MASKS_SCRIPT = $(MASKS_PYTHON) scripts/compare_gds_layers.py
MASKS_COMPARE = $(MASKS_SCRIPT) compare --layers $(MASKS_PLATFORM)/KLayout/asap7.lyt

.PHONY: compare-masks compare-masks-selftest

# The layouts are only read, so they are not prerequisites.
compare-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(MASKS_COMPARE) $(MASKS_OLD_GDS) $(MASKS_NEW_GDS) --report $(MASKS_REPORT)

# Copies of a good GDS with one box added, left of the die where no layer
# has a shape: on the gate layer the comparison must fail, on M5 it must pass
# and show M5 changed. A file cut short must fail as well.
MASKS_SELFTEST_GDS ?= $(MASKS_OLD_GDS)
MASKS_CASES = $(MASKS_WORK)/selftest
MASKS_BOX = -1.0 -1.0 -0.5 -0.5

compare-masks-selftest:
	@test -f "$(MASKS_SELFTEST_GDS)" || { echo "FAIL no GDS to test with ($(MASKS_SELFTEST_GDS))"; exit 1; }
	@mkdir -p $(MASKS_CASES)
	$(MASKS_SCRIPT) edit $(MASKS_SELFTEST_GDS) $(MASKS_CASES)/gate_added.gds --layer 7/0 --box $(MASKS_BOX)
	$(MASKS_SCRIPT) edit $(MASKS_SELFTEST_GDS) $(MASKS_CASES)/m5_added.gds --layer 50/0 --box $(MASKS_BOX)
	head -c 1000000 $(MASKS_SELFTEST_GDS) > $(MASKS_CASES)/cut_short.gds
	@if $(MASKS_COMPARE) $(MASKS_SELFTEST_GDS) $(MASKS_CASES)/gate_added.gds > $(MASKS_CASES)/gate_added.log 2>&1; then \
		echo "FAIL the comparison passed a changed gate layer ($(MASKS_CASES)/gate_added.log)"; exit 1; fi
	@grep -q '^FAIL base or unknown layers changed: 7/0$$' $(MASKS_CASES)/gate_added.log \
		|| { echo "FAIL the comparison failed, but not on 7/0 alone"; tail -5 $(MASKS_CASES)/gate_added.log; exit 1; }
	@echo "pass: gate_added.log fails as it should:"; grep '^FAIL' $(MASKS_CASES)/gate_added.log | sed 's/^/    /'
	@$(MASKS_COMPARE) $(MASKS_SELFTEST_GDS) $(MASKS_CASES)/m5_added.gds > $(MASKS_CASES)/m5_added.log 2>&1 \
		|| { echo "FAIL the comparison failed a change on M5 alone ($(MASKS_CASES)/m5_added.log)"; exit 1; }
	@grep -q '^[0-9]* layers, 1 changed: 50/0$$' $(MASKS_CASES)/m5_added.log \
		|| { echo "FAIL the comparison passed, but does not show 50/0 alone changed"; exit 1; }
	@echo "pass: m5_added.log passes with M5 changed:"; grep '^50/0 ' $(MASKS_CASES)/m5_added.log | sed 's/^/    /'
	@if $(MASKS_COMPARE) $(MASKS_SELFTEST_GDS) $(MASKS_CASES)/cut_short.gds > $(MASKS_CASES)/cut_short.log 2>&1; then \
		echo "FAIL the comparison passed a file cut short"; exit 1; fi
	@grep -q '^FAIL cannot compare' $(MASKS_CASES)/cut_short.log \
		|| { echo "FAIL the comparison failed on a file cut short without saying so"; exit 1; }
	@echo "pass: cut_short.log fails as it should:"; grep '^FAIL' $(MASKS_CASES)/cut_short.log | sed 's/^/    /'
	@echo "mask comparison self-test passed"
