# Hand-off views of both levels, rebuilt from each level's final layout
#
# Included by the top Makefile after flow/tile.mk, flow/cluster.mk and scripts/flat.mk.

.PHONY: handoff handoff-release handoff-selftest handoff-selftest-release handoff-selftest-compare

# Releases and their settings
# Each release is built into a folder of its own by a make of its own. A release named on the
# command line is built alone, and otherwise both grades of release 1.8 (fix and 1500_fix)
# are built. The abstracts of every release built must equal release 1.0's. HANDOFF_RELEASE=base
# gives release 1.0's views, eco release 1.1's and 1500 release 1.2's.
HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF_RELEASE ?= eco
HANDOFF_RELEASES ?= $(if $(filter command line,$(origin HANDOFF_RELEASE)),$(HANDOFF_RELEASE),fix 1500_fix)

# Constraints (tile, tile func, cluster) and clk period (ps) of each release
HANDOFF_SETTINGS_base = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_eco = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_1500 = vtc_tile_1500 vtc_tile_1500_func vtc_cluster_1500 666
HANDOFF_SETTINGS_spare = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_1500_spare = vtc_tile_1500 vtc_tile_1500_func vtc_cluster_1500 666
HANDOFF_SETTINGS_metal = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_1500_metal = vtc_tile_1500 vtc_tile_1500_func vtc_cluster_1500 666
HANDOFF_SETTINGS_lp = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_1500_lp = vtc_tile_1500 vtc_tile_1500_func vtc_cluster_1500 666
HANDOFF_SETTINGS_fix = vtc_tile vtc_tile_func vtc_cluster 709
HANDOFF_SETTINGS_1500_fix = vtc_tile_1500 vtc_tile_1500_func vtc_cluster_1500 666
HANDOFF_SETTINGS = $(or $(HANDOFF_SETTINGS_$(HANDOFF_RELEASE)),$(error no hand-off settings for release $(HANDOFF_RELEASE)))
HANDOFF_TILE_CONSTRAINTS = $(word 1,$(HANDOFF_SETTINGS))
HANDOFF_TILE_FUNC_CONSTRAINTS = $(word 2,$(HANDOFF_SETTINGS))
HANDOFF_CLUSTER_CONSTRAINTS = $(word 3,$(HANDOFF_SETTINGS))
HANDOFF_CLK_PERIOD = $(word 4,$(HANDOFF_SETTINGS))

HANDOFF := $(HANDOFF_ROOT)/$(HANDOFF_RELEASE)
HANDOFF_TILE := $(HANDOFF)/vtc_tile
HANDOFF_CLUSTER := $(HANDOFF)/vtc_cluster
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF)/logs

# The finished layouts are named by their real path, which no layout rule has as a target, so
# that the hand-off takes them as they are and never starts a layout flow. Release 1.1 needs
# eco-cluster first, the grade grade-cluster, and release 1.0 tile-final and cluster-final.
HANDOFF_BUILD := $(or $(realpath $(BUILD)),$(BUILD))
HANDOFF_TILE_FINAL ?= $(HANDOFF_BUILD)/vtc_tile/results/asap7/vtc_tile/$(HANDOFF_RELEASE)
HANDOFF_CLUSTER_FINAL ?= $(HANDOFF_BUILD)/vtc_cluster/results/asap7/vtc_cluster/$(HANDOFF_RELEASE)

HANDOFF_THREADS ?= 4
HANDOFF_PNR = $(PNR) -threads $(HANDOFF_THREADS)
HANDOFF_STA ?= sta -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD ?= openroad -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_TECH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(TILE_SYNTH_LEFS)
HANDOFF_CORNER_slow = SS
HANDOFF_CORNER_typical = TT
HANDOFF_CORNER_fast = FF
HANDOFF_ROLE_ss = slow
HANDOFF_ROLE_ff = fast

# Run a step with its log, and show the log's end if it fails
# $(1) log, $(2) command
define handoff_run
	@mkdir -p $(dir $(1))
	$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# Copies of the finished views
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(HANDOFF_TILE)/vtc_tile.gds: $(HANDOFF_TILE_FINAL)/6_final.gds
	$(handoff_copy)
$(HANDOFF_TILE)/vtc_tile.lef: $(HANDOFF_TILE_FINAL)/vtc_tile.lef
	$(handoff_copy)
$(HANDOFF_TILE)/vtc_tile_%.lib: $(HANDOFF_TILE_FINAL)/vtc_tile_%.lib
	$(handoff_copy)
$(HANDOFF_CLUSTER)/vtc_cluster.gds: $(HANDOFF_CLUSTER_FINAL)/6_final.gds
	$(handoff_copy)

# The platform has one RC corner, so each level's one extraction serves both names.
$(HANDOFF_TILE)/vtc_tile_slow.spef $(HANDOFF_TILE)/vtc_tile_fast.spef: $(HANDOFF_TILE_FINAL)/6_final.spef
	$(handoff_copy)
$(HANDOFF_CLUSTER)/vtc_cluster_slow.spef $(HANDOFF_CLUSTER)/vtc_cluster_fast.spef: $(HANDOFF_CLUSTER_FINAL)/6_final.spef
	$(handoff_copy)

# Constraints by mode, as signed off. The mode files source the common one beside them.
$(HANDOFF_TILE)/sdc/%.sdc: constraints/%.sdc
	$(handoff_copy)
$(HANDOFF_CLUSTER)/sdc/%.sdc: constraints/%.sdc
	$(handoff_copy)

HANDOFF_TILE_SDC = $(addprefix $(HANDOFF_TILE)/sdc/,$(HANDOFF_TILE_CONSTRAINTS).sdc \
	$(HANDOFF_TILE_FUNC_CONSTRAINTS).sdc vtc_tile_shift.sdc)
HANDOFF_CLUSTER_SDC = $(addprefix $(HANDOFF_CLUSTER)/sdc/,$(HANDOFF_CLUSTER_CONSTRAINTS).sdc \
	$(HANDOFF_CLUSTER_CONSTRAINTS)_shift.sdc vtc_cluster_chip_func.sdc vtc_cluster_chip_shift.sdc)
HANDOFF_CLUSTER_MODE_SDC_func = constraints/$(HANDOFF_CLUSTER_CONSTRAINTS).sdc
HANDOFF_CLUSTER_MODE_SDC_shift = constraints/$(HANDOFF_CLUSTER_CONSTRAINTS)_shift.sdc

# The chip SDC names the ring crossings by the registers' pins, which each layout names anew,
# so they are found in the hand-off netlist of the release, one mode at a time.
.PRECIOUS: $(HANDOFF_WORK)/crossings_%.txt
$(HANDOFF_WORK)/crossings_%.txt: $(HANDOFF_CLUSTER)/vtc_cluster_logic.v $(HANDOFF_TILE)/vtc_tile_slow.lib \
		$(HANDOFF_CLUSTER_MODE_SDC_func) $(HANDOFF_CLUSTER_MODE_SDC_shift) flow/scripts/handoff_crossings.tcl
	$(call handoff_run,$(HANDOFF_LOGS)/crossings_$*.log,\
		LIB_FILES="$(call tile_libs,SS) $(HANDOFF_TILE)/vtc_tile_slow.lib" NETLIST_IN=$< \
		SDC_IN=$(HANDOFF_CLUSTER_MODE_SDC_$*) CROSSINGS_OUT=$@ $(HANDOFF_PNR) flow/scripts/handoff_crossings.tcl)

$(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_%.sdc: constraints/$(HANDOFF_CLUSTER_CONSTRAINTS).sdc \
		$(HANDOFF_WORK)/crossings_%.txt flow/scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/handoff_sdc.py --block-sdc $< --crossings $(HANDOFF_WORK)/crossings_$*.txt \
		--mode $* --out $@

# Routed and logic netlists and the pin list of each level
$(HANDOFF_TILE)/vtc_tile.v $(HANDOFF_TILE)/vtc_tile_logic.v $(HANDOFF_TILE)/vtc_tile_pins.csv &: \
		$(HANDOFF_TILE_FINAL)/6_final.odb flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_TILE)
	$(call handoff_run,$(HANDOFF_LOGS)/tile_layout.log,DESIGN_DB=$< NETLIST_OUT=$(HANDOFF_TILE)/vtc_tile.v \
		LOGIC_NETLIST_OUT=$(HANDOFF_TILE)/vtc_tile_logic.v PINS_OUT=$(HANDOFF_TILE)/vtc_tile_pins.csv \
		$(HANDOFF_PNR) flow/scripts/handoff_layout.tcl)

$(HANDOFF_CLUSTER)/vtc_cluster.v $(HANDOFF_CLUSTER)/vtc_cluster_logic.v $(HANDOFF_CLUSTER)/vtc_cluster_pins.csv &: \
		$(HANDOFF_CLUSTER_FINAL)/6_final.odb flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF_CLUSTER)
	$(call handoff_run,$(HANDOFF_LOGS)/cluster_layout.log,DESIGN_DB=$< NETLIST_OUT=$(HANDOFF_CLUSTER)/vtc_cluster.v \
		LOGIC_NETLIST_OUT=$(HANDOFF_CLUSTER)/vtc_cluster_logic.v PINS_OUT=$(HANDOFF_CLUSTER)/vtc_cluster_pins.csv \
		$(HANDOFF_PNR) flow/scripts/handoff_layout.tcl)

# The tile's pin order, as the pin plan gives it
$(HANDOFF_TILE)/vtc_tile_pin_order.csv: doc/vtc_tile_pins.csv
	$(handoff_copy)

# Timing views of the cluster, one corner a session, from an SDC without set_driving_cell. The
# slow session also writes the abstract.
$(HANDOFF_WORK)/vtc_cluster_views.sdc: constraints/$(HANDOFF_CLUSTER_CONSTRAINTS).sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_CLUSTER)/vtc_cluster_%.lib: $(HANDOFF_CLUSTER_FINAL)/6_final.odb $(HANDOFF_CLUSTER_FINAL)/6_final.spef \
		$(HANDOFF_TILE_FINAL)/vtc_tile_%.lib $(HANDOFF_WORK)/vtc_cluster_views.sdc flow/scripts/cluster_views.tcl
	@mkdir -p $(@D) $(HANDOFF_CLUSTER)/timing
	$(call handoff_run,$(HANDOFF_LOGS)/cluster_views_$*.log,\
		LIB_FILES="$(call tile_libs,$(HANDOFF_CORNER_$*)) $(HANDOFF_TILE_FINAL)/vtc_tile_$*.lib" \
		DESIGN_DB=$< SPEF_IN=$(HANDOFF_CLUSTER_FINAL)/6_final.spef SDC_IN=$(HANDOFF_WORK)/vtc_cluster_views.sdc \
		VIEW_CORNER=$* LIB_OUT=$@ INSERTION_OUT=$(HANDOFF_WORK)/insertion_$*.txt \
		$(if $(filter slow,$*),LEF_OUT=$(HANDOFF_WORK)/vtc_cluster_abstract.lef) \
		$(HANDOFF_PNR) flow/scripts/cluster_views.tcl)

$(HANDOFF_WORK)/vtc_cluster_abstract.lef: $(HANDOFF_CLUSTER)/vtc_cluster_slow.lib

# Over the macro, M8 and M9 hold only the supply mesh, whose straps are the supply pins.
HANDOFF_CLUSTER_SUPPLY = VDD:M8,M9 VSS:M8,M9

$(HANDOFF_CLUSTER)/vtc_cluster.lef: $(HANDOFF_WORK)/vtc_cluster_abstract.lef flow/scripts/handoff_lef.py
	$(call handoff_run,$(HANDOFF_LOGS)/cluster_lef.log,$(PYTHON) flow/scripts/handoff_lef.py $< --out $@ \
		--drop-obs M8 M9 --obs M1 M2 M3 M4 M5 M6 M7 --free M8 M9 --supply $(HANDOFF_CLUSTER_SUPPLY))
	cat $(HANDOFF_LOGS)/cluster_lef.log

$(HANDOFF_CLUSTER)/timing/insertion.txt: $(HANDOFF_CLUSTER)/vtc_cluster_slow.lib $(HANDOFF_CLUSTER)/vtc_cluster_fast.lib \
		$(HANDOFF_CLUSTER)/vtc_cluster_typical.lib
	@mkdir -p $(@D)
	{ echo "# corner clock mean_register_arrival_ps"; cat $(foreach role,slow typical fast,$(HANDOFF_WORK)/insertion_$(role).txt); } > $@

# Extracted timing, read back from the delivered netlists and parasitics
$(HANDOFF_TILE)/timing/vtc_tile_%.rpt: $(HANDOFF_TILE)/vtc_tile_logic.v $(HANDOFF_TILE)/vtc_tile_slow.spef \
		$(HANDOFF_TILE_SDC) flow/scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/tile_timing_$*.log,\
		LIB_FILES="$(call tile_libs,$(HANDOFF_CORNER_$(HANDOFF_ROLE_$*)))" NETLIST_IN=$< DESIGN=vtc_tile \
		SPEF_IN=$(HANDOFF_TILE)/vtc_tile_$(HANDOFF_ROLE_$*).spef \
		SDC_IN=$(HANDOFF_TILE)/sdc/$(HANDOFF_TILE_FUNC_CONSTRAINTS).sdc CORNER=$* REPORT_OUT=$@ \
		$(HANDOFF_STA) flow/scripts/handoff_timing.tcl)

$(HANDOFF_CLUSTER)/timing/vtc_cluster_%.rpt: $(HANDOFF_CLUSTER)/vtc_cluster_logic.v $(HANDOFF_CLUSTER)/vtc_cluster_slow.spef \
		$(HANDOFF_TILE)/vtc_tile_slow.lib $(HANDOFF_TILE)/vtc_tile_fast.lib $(HANDOFF_CLUSTER_SDC) flow/scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/cluster_timing_$*.log,\
		LIB_FILES="$(call tile_libs,$(HANDOFF_CORNER_$(HANDOFF_ROLE_$*))) $(HANDOFF_TILE)/vtc_tile_$(HANDOFF_ROLE_$*).lib" \
		NETLIST_IN=$< DESIGN=vtc_cluster SPEF_IN=$(HANDOFF_CLUSTER)/vtc_cluster_$(HANDOFF_ROLE_$*).spef \
		SDC_IN=$(HANDOFF_CLUSTER)/sdc/$(HANDOFF_CLUSTER_CONSTRAINTS).sdc CORNER=$* REPORT_OUT=$@ \
		$(HANDOFF_STA) flow/scripts/handoff_timing.tcl)

# Flat timing of both levels, in a folder of its own
$(HANDOFF_CLUSTER)/timing/flat_summary.txt: $(HANDOFF_TILE_FINAL)/6_final.v $(HANDOFF_TILE_FINAL)/6_final.spef \
		$(HANDOFF_CLUSTER_FINAL)/6_final.v $(HANDOFF_CLUSTER_FINAL)/6_final.spef
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_LOGS)/flat_timing.log,$(MAKE) --no-print-directory flat-timing \
		FLAT_WORK=$(HANDOFF_WORK)/flat FLAT_THREADS=$(HANDOFF_THREADS) \
		FLAT_TILE_STAGES=$(HANDOFF_TILE_FINAL) FLAT_CLUSTER_STAGES=$(HANDOFF_CLUSTER_FINAL) \
		FLAT_SDC=$(HANDOFF_CLUSTER_MODE_SDC_func) FLAT_SHIFT_SDC=$(HANDOFF_CLUSTER_MODE_SDC_shift))
	cp $(HANDOFF_WORK)/flat/flat_summary.txt $@

# The cluster's timing views against flat timing at SS and FF. Both sessions time every port
# from the clock port. The resets' budgets ignore clock latency, which a view can't express, so
# they are printed but not held to the limit.
HANDOFF_COMPARE_LIMIT ?= 5

$(HANDOFF_WORK)/vtc_cluster_shell.v: $(HANDOFF_CLUSTER)/vtc_cluster_logic.v flow/scripts/handoff_shell.py
	$(PYTHON) flow/scripts/handoff_shell.py --netlist $< --module vtc_cluster --instance u_cluster --out $@

$(HANDOFF_WORK)/vtc_tile_shell.v: $(HANDOFF_TILE)/vtc_tile_logic.v flow/scripts/handoff_shell.py
	$(PYTHON) flow/scripts/handoff_shell.py --netlist $< --module vtc_tile --instance u_tile --out $@

$(HANDOFF_WORK)/ports_flat_%.csv: $(HANDOFF_TILE_FINAL)/6_final.v $(HANDOFF_CLUSTER_FINAL)/6_final.v \
		$(HANDOFF_WORK)/vtc_cluster_views.sdc flow/scripts/handoff_compare.tcl
	$(call handoff_run,$(HANDOFF_LOGS)/ports_flat_$*.log,COMPARE_MODE=flat COMPARE_CORNER=$* \
		LIB_FILES="$(call flat_libs,$(HANDOFF_CORNER_$(HANDOFF_ROLE_$*)))" \
		TILE_NETLIST=$(HANDOFF_TILE_FINAL)/6_final.v TILE_SPEF=$(HANDOFF_TILE_FINAL)/6_final.spef \
		TOP_NETLIST=$(HANDOFF_CLUSTER_FINAL)/6_final.v TOP_SPEF=$(HANDOFF_CLUSTER_FINAL)/6_final.spef \
		SDC_IN=$(HANDOFF_WORK)/vtc_cluster_views.sdc COMPARE_OUT=$@ $(HANDOFF_PNR) flow/scripts/handoff_compare.tcl)

$(HANDOFF_WORK)/ports_view_%.csv: $(HANDOFF_WORK)/vtc_cluster_shell.v $(HANDOFF_CLUSTER)/vtc_cluster_slow.lib \
		$(HANDOFF_CLUSTER)/vtc_cluster_fast.lib $(HANDOFF_WORK)/vtc_cluster_views.sdc flow/scripts/handoff_compare.tcl
	$(call handoff_run,$(HANDOFF_LOGS)/ports_view_$*.log,COMPARE_MODE=model COMPARE_CORNER=$* \
		LIB_FILES=$(HANDOFF_CLUSTER)/vtc_cluster_$(HANDOFF_ROLE_$*).lib SHELL_NETLIST=$< \
		SDC_IN=$(HANDOFF_WORK)/vtc_cluster_views.sdc COMPARE_OUT=$@ $(HANDOFF_PNR) flow/scripts/handoff_compare.tcl)

# A port that misses the limit fails the hand-off only at its end, so that every view and the
# manifest are there to look at.
$(HANDOFF_CLUSTER)/timing/view_comparison.txt: $(foreach corner,ss ff,$(HANDOFF_WORK)/ports_flat_$(corner).csv \
		$(HANDOFF_WORK)/ports_view_$(corner).csv) flow/scripts/compare_views.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(PYTHON) flow/scripts/compare_views.py \
		$(foreach corner,ss ff,--corner $(corner) $(HANDOFF_WORK)/ports_flat_$(corner).csv $(HANDOFF_WORK)/ports_view_$(corner).csv) \
		--limit $(HANDOFF_COMPARE_LIMIT) --exempt rst_n ring_rst_n > $(HANDOFF_LOGS)/view_comparison.log 2>&1 || true
	cp $(HANDOFF_LOGS)/view_comparison.log $@
	grep '^largest difference' $@

# Read-back checks
HANDOFF_TILE_VIEWS = $(HANDOFF_TILE)/vtc_tile.lef $(foreach role,slow typical fast,$(HANDOFF_TILE)/vtc_tile_$(role).lib)
HANDOFF_CLUSTER_VIEWS = $(HANDOFF_CLUSTER)/vtc_cluster.lef $(foreach role,slow typical fast,$(HANDOFF_CLUSTER)/vtc_cluster_$(role).lib)

$(HANDOFF_LOGS)/views_read_back.log: $(HANDOFF_TILE_VIEWS) $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_WORK)/vtc_tile_shell.v \
		$(HANDOFF_WORK)/vtc_cluster_shell.v flow/scripts/handoff_readback.tcl
	$(call handoff_run,$@.part,LEF_FILES="$(HANDOFF_TECH_LEFS) $(filter %.lef,$^)" LIB_FILES="$(filter %.lib,$^)" \
		MACROS="vtc_tile vtc_cluster" \
		SHELLS="$(HANDOFF_WORK)/vtc_tile_shell.v vtc_tile_shell $(HANDOFF_WORK)/vtc_cluster_shell.v vtc_cluster_shell" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_readback.tcl)
	mv $@.part $@

$(HANDOFF_LOGS)/tile_gds.log: $(HANDOFF_TILE)/vtc_tile.gds flow/scripts/check_gds.py
	$(call handoff_run,$@.part,$(HANDOFF_KLAYOUT_PYTHON) flow/scripts/check_gds.py $< --top vtc_tile)
	mv $@.part $@

$(HANDOFF_LOGS)/cluster_gds.log: $(HANDOFF_CLUSTER)/vtc_cluster.gds flow/scripts/check_gds.py
	$(call handoff_run,$@.part,$(HANDOFF_KLAYOUT_PYTHON) flow/scripts/check_gds.py $< --top vtc_cluster --block vtc_tile 12)
	mv $@.part $@

$(HANDOFF_LOGS)/tile_lef.log: $(HANDOFF_TILE)/vtc_tile.lef flow/scripts/handoff_lef.py
	$(call handoff_run,$@.part,$(PYTHON) flow/scripts/handoff_lef.py $< --obs M1 M2 M3 M4 M5 --supply VDD:M5 VSS:M5)
	mv $@.part $@

# Chip constraints of the cluster, read back on its shell with the hand-off netlist and
# parasitics. The shell's clocks run at each mode's periods (clk, then ring_clk, in ps), which
# the chip SDC must state. They are read in $(HANDOFF_PNR), not $(HANDOFF_STA): sta 3.1.0 takes
# the CLK to GCLK arc of ICGx1 as constant once scan_en is 1, which left 6603 endpoints of the
# shift mode unconstrained.
HANDOFF_CHIP_PERIODS_func = $(HANDOFF_CLK_PERIOD) 10000
HANDOFF_CHIP_PERIODS_shift = 10000 10000
HANDOFF_RESET_PORTS = rst_n ring_rst_n

# $(1) chip SDC, $(2) mode, $(3) stand-in SDC that the read-back writes
handoff_chip_sdc = LIB_FILES="$(call tile_libs,SS) $(HANDOFF_TILE)/vtc_tile_slow.lib" \
	NETLIST_IN=$(HANDOFF_CLUSTER)/vtc_cluster_logic.v SPEF_IN=$(HANDOFF_CLUSTER)/vtc_cluster_slow.spef \
	SHELL_IN=$(HANDOFF_WORK)/vtc_cluster_shell.v SHELL_TOP=vtc_cluster_shell INSTANCE=u_cluster \
	CLK_PERIOD=$(word 1,$(HANDOFF_CHIP_PERIODS_$(2))) RING_PERIOD=$(word 2,$(HANDOFF_CHIP_PERIODS_$(2))) \
	RESET_PORTS="$(HANDOFF_RESET_PORTS)" CHIP_SDC=$(1) STAND_IN_OUT=$(3) \
	$(HANDOFF_PNR) flow/scripts/handoff_sdc_readback.tcl

# A chip SDC that fails leaves its verdict in the summary, and fails the hand-off at its end.
$(HANDOFF_LOGS)/chip_sdc_%.log: $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_%.sdc $(HANDOFF_CLUSTER)/vtc_cluster_logic.v \
		$(HANDOFF_CLUSTER)/vtc_cluster_slow.spef $(HANDOFF_TILE)/vtc_tile_slow.lib $(HANDOFF_WORK)/vtc_cluster_shell.v \
		flow/scripts/handoff_sdc_readback.tcl
	@mkdir -p $(@D)
	$(call handoff_chip_sdc,$<,$*,$(HANDOFF_WORK)/chip_sdc_$*.sdc) > $@ 2>&1 || true

$(HANDOFF)/sdc_read_back.txt: $(HANDOFF_LOGS)/chip_sdc_func.log $(HANDOFF_LOGS)/chip_sdc_shift.log
	for log in $^; do grep -h -m 1 '^PASS\|^FAIL' $$log || echo "FAIL no verdict in $$log"; done > $@

# Everything, with its manifest
HANDOFF_VIEWS = $(HANDOFF_TILE)/vtc_tile.gds $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE)/vtc_tile.v \
	$(HANDOFF_TILE)/vtc_tile_logic.v $(HANDOFF_TILE)/vtc_tile_slow.spef $(HANDOFF_TILE)/vtc_tile_fast.spef \
	$(HANDOFF_TILE_SDC) $(HANDOFF_TILE)/vtc_tile_pins.csv $(HANDOFF_TILE)/vtc_tile_pin_order.csv \
	$(HANDOFF_TILE)/timing/vtc_tile_ss.rpt $(HANDOFF_TILE)/timing/vtc_tile_ff.rpt \
	$(HANDOFF_CLUSTER)/vtc_cluster.gds $(HANDOFF_CLUSTER_VIEWS) $(HANDOFF_CLUSTER)/vtc_cluster.v \
	$(HANDOFF_CLUSTER)/vtc_cluster_logic.v $(HANDOFF_CLUSTER)/vtc_cluster_slow.spef $(HANDOFF_CLUSTER)/vtc_cluster_fast.spef \
	$(HANDOFF_CLUSTER_SDC) $(HANDOFF_CLUSTER)/vtc_cluster_pins.csv \
	$(HANDOFF_CLUSTER)/timing/vtc_cluster_ss.rpt $(HANDOFF_CLUSTER)/timing/vtc_cluster_ff.rpt \
	$(HANDOFF_CLUSTER)/timing/insertion.txt $(HANDOFF_CLUSTER)/timing/flat_summary.txt \
	$(HANDOFF_CLUSTER)/timing/view_comparison.txt
HANDOFF_CHECKS = $(addprefix $(HANDOFF_LOGS)/,views_read_back.log tile_gds.log cluster_gds.log tile_lef.log)

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF)/sdc_read_back.txt flow/scripts/handoff_manifest.py
	$(PYTHON) flow/scripts/handoff_manifest.py --root $(HANDOFF) --out $@ vtc_tile vtc_cluster

handoff-release: $(HANDOFF)/MANIFEST.txt
	@echo "release $(HANDOFF_RELEASE) in $(HANDOFF)"
	@grep -h 'PASS\|READ BACK' $(HANDOFF_CHECKS) $(HANDOFF_LOGS)/cluster_lef.log
	@cat $(HANDOFF_CLUSTER)/timing/insertion.txt
	@grep -h '^largest difference\|^FAIL\|COMPARISON PASS' $(HANDOFF_CLUSTER)/timing/view_comparison.txt
	@for mode in func shift; do echo "chip SDC, $$mode mode:"; grep -h '^reset\|^crossing' $(HANDOFF_LOGS)/chip_sdc_$$mode.log; done
	@cat $(HANDOFF)/sdc_read_back.txt
	@grep -q '^VIEW COMPARISON PASS' $(HANDOFF_CLUSTER)/timing/view_comparison.txt
	@test "$$(grep -c '^PASS' $(HANDOFF)/sdc_read_back.txt)" -eq 2

# Every release, then the abstracts of each level, which must equal release 1.0's. Only the
# abstracts of 1.0 are built for the comparison.
HANDOFF_MACROS = vtc_tile vtc_cluster
HANDOFF_LEF_REFERENCE = base
HANDOFF_COMPARE_PREVIOUS ?= 1
handoff_abstracts = $(foreach release,$(HANDOFF_LEF_REFERENCE) $(HANDOFF_RELEASES),$(HANDOFF_ROOT)/$(release)/$(1)/$(1).lef)

handoff:
	@for release in $(HANDOFF_RELEASES); do \
		$(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$$release || exit 1; \
	done
	$(MAKE) --no-print-directory HANDOFF_RELEASE=$(HANDOFF_LEF_REFERENCE) \
		$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_ROOT)/$(HANDOFF_LEF_REFERENCE)/$(macro)/$(macro).lef)
	{ $(foreach macro,$(HANDOFF_MACROS),$(PYTHON) flow/scripts/compare_lef.py $(call handoff_abstracts,$(macro)) &&) true; } \
		> $(HANDOFF_ROOT)/abstracts.txt || { cat $(HANDOFF_ROOT)/abstracts.txt; exit 1; }
	@cat $(HANDOFF_ROOT)/abstracts.txt
ifeq ($(HANDOFF_COMPARE_PREVIOUS),1)
	@for release in $(HANDOFF_RELEASES); do \
		$(MAKE) --no-print-directory handoff-compare-previous HANDOFF_RELEASE=$$release || exit 1; \
	done
else
	@echo "comparison with the releases that these replace left out (HANDOFF_COMPARE_PREVIOUS=$(HANDOFF_COMPARE_PREVIOUS))"
endif

# A release that takes the place of an earlier one of the same grade keeps its mean clock
# arrival within 10 ps of that release's, so that a chip keeps its fabric balance; the stream
# port arcs of both are listed side by side.
HANDOFF_PREVIOUS_lp = metal
HANDOFF_PREVIOUS_1500_lp = 1500_metal
HANDOFF_PREVIOUS_fix = lp
HANDOFF_PREVIOUS_1500_fix = 1500_lp
HANDOFF_PREVIOUS_LIMIT ?= 10
HANDOFF_PREVIOUS = $(HANDOFF_PREVIOUS_$(HANDOFF_RELEASE))
HANDOFF_PREVIOUS_DIR = $(HANDOFF_ROOT)/$(HANDOFF_PREVIOUS)

.PHONY: handoff-compare-previous
ifeq ($(HANDOFF_PREVIOUS),)
handoff-compare-previous:
	@echo "release $(HANDOFF_RELEASE) takes the place of no earlier release"
else
handoff-compare-previous:
	$(MAKE) --no-print-directory handoff-release HANDOFF_RELEASE=$(HANDOFF_PREVIOUS)
	$(PYTHON) flow/scripts/compare_releases.py \
		--insertion $(HANDOFF_PREVIOUS_DIR)/vtc_cluster/timing/insertion.txt $(HANDOFF_CLUSTER)/timing/insertion.txt \
		$(foreach corner,ss ff,--corner $(corner) $(HANDOFF_PREVIOUS_DIR)/work/ports_view_$(corner).csv \
			$(HANDOFF_WORK)/ports_view_$(corner).csv) \
		--limit $(HANDOFF_PREVIOUS_LIMIT) > $(HANDOFF)/previous_release.txt || { cat $(HANDOFF)/previous_release.txt; exit 1; }
	cat $(HANDOFF)/previous_release.txt
endif

# Broken inputs that each check must refuse
# $(1) log, $(2) text that the failure prints, $(3) the run
define handoff_expect_fail
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then echo "FAIL a hand-off check passed a broken input ($(1))"; exit 1; fi
	@grep -q '$(2)' $(1) || { echo "FAIL a hand-off check failed without '$(2)' ($(1))"; exit 1; }
	@echo "pass: $(notdir $(1)) fails as it should: $$(grep -m 1 '$(2)' $(1))"
endef

HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

handoff-selftest:
	@for release in $(HANDOFF_RELEASES); do \
		$(MAKE) --no-print-directory handoff-selftest-release HANDOFF_RELEASE=$$release || exit 1; \
	done
	@$(MAKE) --no-print-directory handoff-selftest-compare HANDOFF_RELEASE=$(firstword $(HANDOFF_RELEASES))

# The abstract and release comparisons, on the first release built
handoff-selftest-compare:
	@mkdir -p $(HANDOFF_ROOT)/selftest
	sed '0,/^ *RECT /s/^\( *RECT  *\)[0-9.]*/\10.5/' $(HANDOFF)/vtc_cluster/vtc_cluster.lef \
		> $(HANDOFF_ROOT)/selftest/moved_pin.lef
	$(call handoff_expect_fail,$(HANDOFF_ROOT)/selftest/moved_pin.log,ABSTRACTS DIFFER,\
		$(PYTHON) flow/scripts/compare_lef.py $(HANDOFF)/vtc_cluster/vtc_cluster.lef $(HANDOFF_ROOT)/selftest/moved_pin.lef)
	awk '$$1 == "slow" && $$2 == "clk" { $$3 = $$3 + 11 } { print }' $(HANDOFF_CLUSTER)/timing/insertion.txt \
		> $(HANDOFF_ROOT)/selftest/later_clock.txt
	$(call handoff_expect_fail,$(HANDOFF_ROOT)/selftest/later_clock.log,mean clk arrival at slow moved by 11.0 ps,\
		$(PYTHON) flow/scripts/compare_releases.py --insertion $(HANDOFF_CLUSTER)/timing/insertion.txt \
		$(HANDOFF_ROOT)/selftest/later_clock.txt --corner ss $(HANDOFF_WORK)/ports_view_ss.csv \
		$(HANDOFF_WORK)/ports_view_ss.csv --limit $(HANDOFF_PREVIOUS_LIMIT))

handoff-selftest-release: $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF_SELFTEST)
	$(HANDOFF_KLAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(HANDOFF_CLUSTER)/vtc_cluster.gds'); \
		layout.cell('vtc_tile').clear(); layout.write('$(HANDOFF_SELFTEST)/empty_tile.gds')"
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/empty_tile.log,empty cells: vtc_tile,\
		$(HANDOFF_KLAYOUT_PYTHON) flow/scripts/check_gds.py $(HANDOFF_SELFTEST)/empty_tile.gds --top vtc_cluster --block vtc_tile 12)
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(HANDOFF_CLUSTER)/vtc_cluster.lef > $(HANDOFF_SELFTEST)/no_vss.lef
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/no_vss.log,no supply pin VSS,\
		$(PYTHON) flow/scripts/handoff_lef.py $(HANDOFF_SELFTEST)/no_vss.lef --supply $(HANDOFF_CLUSTER_SUPPLY))
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/mesh_obstructed.log,obstruction left on M8,\
		$(PYTHON) flow/scripts/handoff_lef.py $(HANDOFF_WORK)/vtc_cluster_abstract.lef --free M8 M9)
	sed 's/pin("ring_in_valid")/pin("ring_in_valid_0")/' $(HANDOFF_CLUSTER)/vtc_cluster_fast.lib > $(HANDOFF_SELFTEST)/vtc_cluster_fast.lib
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/renamed_pin.log,pins not in the abstract,\
		LEF_FILES="$(HANDOFF_TECH_LEFS) $(HANDOFF_CLUSTER)/vtc_cluster.lef" MACROS=vtc_cluster SHELLS= \
		LIB_FILES="$(HANDOFF_CLUSTER)/vtc_cluster_slow.lib $(HANDOFF_CLUSTER)/vtc_cluster_typical.lib $(HANDOFF_SELFTEST)/vtc_cluster_fast.lib" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_readback.tcl)
	grep -v '^sin_data\[7\],' $(HANDOFF_WORK)/ports_view_ss.csv > $(HANDOFF_SELFTEST)/ports_view_ss.csv
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/missing_port.log,ports in one session only,\
		$(PYTHON) flow/scripts/compare_views.py --corner ss $(HANDOFF_WORK)/ports_flat_ss.csv \
		$(HANDOFF_SELFTEST)/ports_view_ss.csv --limit $(HANDOFF_COMPARE_LIMIT))
	sed 's/^\(sin_data\[7\],input,setup,clk,$(HANDOFF_CLK_PERIOD).00,\)\([0-9.-]*\)/\1100.00/' $(HANDOFF_WORK)/ports_flat_ss.csv > $(HANDOFF_SELFTEST)/ports_flat_ss.csv
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/shifted_port.log,sin_data\[7\] setup: view differs,\
		$(PYTHON) flow/scripts/compare_views.py --corner ss $(HANDOFF_SELFTEST)/ports_flat_ss.csv \
		$(HANDOFF_WORK)/ports_view_ss.csv --limit $(HANDOFF_COMPARE_LIMIT) --exempt sout_data[64])
	head -c 200000 $(HANDOFF_CLUSTER)/vtc_cluster_logic.v > $(HANDOFF_SELFTEST)/cut_netlist.v
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/cut_netlist.log,rror,\
		LIB_FILES="$(call tile_libs,SS) $(HANDOFF_TILE)/vtc_tile_slow.lib" NETLIST_IN=$(HANDOFF_SELFTEST)/cut_netlist.v \
		DESIGN=vtc_cluster SPEF_IN=$(HANDOFF_CLUSTER)/vtc_cluster_slow.spef SDC_IN=$(HANDOFF_CLUSTER)/sdc/vtc_cluster.sdc \
		CORNER=ss REPORT_OUT=$(HANDOFF_SELFTEST)/cut_netlist.rpt $(HANDOFF_STA) flow/scripts/handoff_timing.tcl)
	sed 's/ring_cluster_id\*/ring_cluster_idx*/' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_func.sdc > $(HANDOFF_SELFTEST)/chip_misspelt_port.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_misspelt_port.log,FAIL.*STA-0366.*ring_cluster_idx,\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_misspelt_port.sdc,func,$(HANDOFF_SELFTEST)/chip_misspelt_port_stand_in.sdc))
	sed 's#$$cell/scan_en\]#$$cell/scan_enable]#' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_func.sdc > $(HANDOFF_SELFTEST)/chip_misspelt_pin.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_misspelt_pin.log,FAIL.*STA-0363.*scan_enable,\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_misspelt_pin.sdc,func,$(HANDOFF_SELFTEST)/chip_misspelt_pin_stand_in.sdc))
	sed '/set_input_delay .*$$ring_inputs/d' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_func.sdc > $(HANDOFF_SELFTEST)/chip_no_ring_delay.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_no_ring_delay.log,FAIL.*missing set_input_delay.*unconstrained endpoints,\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_no_ring_delay.sdc,func,$(HANDOFF_SELFTEST)/chip_no_ring_delay_stand_in.sdc))
	sed '/^#   set core_scan_in {}/,/^#   }/d' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_shift.sdc > $(HANDOFF_SELFTEST)/chip_no_scan_lists.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_no_scan_lists.log,FAIL.*core_scan_in.*no such variable,\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_no_scan_lists.sdc,shift,$(HANDOFF_SELFTEST)/chip_no_scan_lists_stand_in.sdc))
	sed '/-ignore_clock_latency\|set_false_path -hold/d' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_func.sdc \
		> $(HANDOFF_SELFTEST)/chip_no_bounds.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_no_bounds.log,FAIL.*crossing clk to ring_clk: [0-9]* of [0-9]* paths without a bound,\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_no_bounds.sdc,func,$(HANDOFF_SELFTEST)/chip_no_bounds_stand_in.sdc))
	sed 's/^set vtc_cluster_clk_period .*/set vtc_cluster_clk_period 700/' $(HANDOFF_CLUSTER)/sdc/vtc_cluster_chip_func.sdc \
		> $(HANDOFF_SELFTEST)/chip_other_period.sdc
	$(call handoff_expect_fail,$(HANDOFF_SELFTEST)/chip_other_period.log,FAIL.*vtc_cluster_clk_period is 700. not $(HANDOFF_CLK_PERIOD),\
		$(call handoff_chip_sdc,$(HANDOFF_SELFTEST)/chip_other_period.sdc,func,$(HANDOFF_SELFTEST)/chip_other_period_stand_in.sdc))
