# Release 1.1: the sources with the patches of eco/ applied
#
# The 1.0 sources stay as they are. Each patch in eco/ applies with -p1 to a
# copy of rtl/, model/, tb/ and tests/cases/, and the bench's cases are
# written again by the patched model.

ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*)
FAULT_PATCHES := $(wildcard tests/faults/*.patch)
ECO_FAULT_PATCHES := $(wildcard eco/faults/*.patch)
$(call content_list,ECO_PATCHES)
$(call content_list,ECO_INPUTS)
$(call content_list,FAULT_PATCHES)
$(call content_list,ECO_FAULT_PATCHES)

.PHONY: eco-src

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(call content,$(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases && $(PYTHON) -m model.gen_cluster_cases
	touch $@

# Faults for the 1.1 configurations: the 1.0 faults moved onto the copy, and
# the faults of the change itself
ECO_FAULTS := $(BUILD)/eco/faults

.PHONY: eco-faults

eco-faults: $(ECO_FAULTS)/.written

$(ECO_FAULTS)/.written: $(call content,$(wildcard tests/faults/*.patch eco/faults/*.patch) eco/eco.mk)
	rm -rf $(ECO_FAULTS)
	mkdir -p $(ECO_FAULTS)
	for fault in tests/faults/*.patch; do \
		sed -E 's#^(---|\+\+\+) (a|b)/(rtl|tb|model|tests)/#\1 \2/$(ECO_SRC)/\3/#' $$fault > $(ECO_FAULTS)/$$(basename $$fault); \
	done
	$(if $(wildcard eco/faults/*.patch),cp eco/faults/*.patch $(ECO_FAULTS)/)
	touch $@

# Synthesis of the patched tile, with the 1.0 settings
ECO_TILE_RESULTS = $(TILE_WORK)/results/asap7/vtc_tile/eco
ECO_TILE_REPORTS = $(TILE_WORK)/reports/asap7/vtc_tile/eco
ECO_TILE_LOGS = $(TILE_WORK)/logs/asap7/vtc_tile/eco
ECO_TILE_RTL = $(addprefix $(ECO_SRC)/,$(TILE_RTL))

$(ECO_TILE_RESULTS)/1_2_yosys.v: $(call content,$(TILE_RTL) $(ECO_PATCHES) $(TILE_SDC) tools/synth.tcl) \
		| $(ECO_SRC)/.applied
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_REPORTS) $(ECO_TILE_LOGS)
	DESIGN_NAME=vtc_tile VERILOG_FILES="$(ECO_TILE_RTL)" VERILOG_PARAMS="LANES=$(TILE_LANES)" \
	SDC_FILE=$(TILE_SDC) LIB_FILES="$(TILE_SYNTH_LIBS)" LEF_FILES="$(TILE_SYNTH_LEFS)" \
	DONT_USE="$(TILE_SYNTH_DONT_USE)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_TILE_REPORTS)/synth NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIZE) > $(ECO_TILE_LOGS)/1_2_synth.log 2>&1 || (tail -20 $(ECO_TILE_LOGS)/1_2_synth.log; exit 1)

# The ECO on the routed 1.0 tile, then the flow's final report, GDS and the
# timing views of each corner in a session of its own
ECO_TILE_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco

$(ECO_TILE_RESULTS)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb $(call content,$(TILE_SDC) flow/scripts/eco_saturate.tcl)
	mkdir -p $(ECO_TILE_RESULTS) $(ECO_TILE_REPORTS) $(ECO_TILE_LOGS)
	LIB_FILES_SLOW="$(call tile_libs,SS)" LIB_FILES_FAST="$(call tile_libs,FF)" DESIGN_DB=$< \
	SPEF_IN=$(TILE_RESULTS)/6_final.spef \
	SDC_IN=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	REPORT_OUT=$(ECO_TILE_REPORTS)/eco_saturate.rpt DESIGN_OUT=$@ \
	$(PNR) flow/scripts/eco_saturate.tcl > $(ECO_TILE_LOGS)/6_0_eco.log 2>&1 || (tail -20 $(ECO_TILE_LOGS)/6_0_eco.log; exit 1)
	cp $(TILE_RESULTS)/6_1_fill.sdc $(ECO_TILE_RESULTS)/6_1_fill.sdc

$(ECO_TILE_RESULTS)/6_final.odb: $(ECO_TILE_RESULTS)/6_1_fill.odb
	$(ECO_TILE_ORFS) do-6_report

$(ECO_TILE_RESULTS)/6_final.def: $(ECO_TILE_RESULTS)/6_final.odb

$(ECO_TILE_RESULTS)/6_final.gds: $(ECO_TILE_RESULTS)/6_final.odb
	$(ECO_TILE_ORFS) do-gds

$(ECO_TILE_RESULTS)/vtc_tile_%.lib: $(ECO_TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/vtc_tile_views.sdc \
		$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$(call tile_libs,$(TILE_CORNER_$*))" DESIGN_DB=$< SPEF_IN=$(ECO_TILE_RESULTS)/6_final.spef \
	SDC_IN=$(TILE_VIEWS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* LIB_OUT=$@ $(if $(filter slow,$*),LEF_OUT=$(ECO_TILE_RESULTS)/vtc_tile.lef) \
	$(PNR) flow/scripts/tile_views.tcl > $(ECO_TILE_LOGS)/views_$*.log 2>&1 || (tail -5 $(ECO_TILE_LOGS)/views_$*.log; exit 1)

$(ECO_TILE_RESULTS)/vtc_tile.lef: $(ECO_TILE_RESULTS)/vtc_tile_slow.lib

.PHONY: eco-tile eco-tile-layout
eco-tile-layout: $(ECO_TILE_RESULTS)/6_final.gds
eco-tile: eco-src eco-faults $(ECO_TILE_RESULTS)/1_2_yosys.v $(ECO_TILE_RESULTS)/6_final.gds \
	$(addprefix $(ECO_TILE_RESULTS)/,vtc_tile_slow.lib vtc_tile_typical.lib vtc_tile_fast.lib vtc_tile.lef)

# The cluster keeps its 1.0 layout and takes the tile's new GDS. Its final
# database, netlist, parasitics and SDC are copied beside that GDS, so that
# the folder holds the whole release.
ECO_CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/vtc_cluster/eco

# The 1.0 flow's final step writes all of these with its DEF.
$(addprefix $(ECO_CLUSTER_RESULTS)/6_final.,odb v spef sdc): $(ECO_CLUSTER_RESULTS)/6_final.%: $(CLUSTER_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/6_final.$* $@

# The 1.1 DEF is written afresh from the 1.0 database, and the frozen table
# compares it with the DEF that the 1.0 flow wrote.
$(ECO_CLUSTER_RESULTS)/6_final.def: $(CLUSTER_RESULTS)/6_final.def $(call content,flow/scripts/write_def.tcl)
	mkdir -p $(@D)
	DESIGN_DB=$(CLUSTER_RESULTS)/6_final.odb DEF_OUT=$@ $(PNR) flow/scripts/write_def.tcl \
		> $(CLUSTER_WORK)/eco_write_def.log 2>&1 || (tail -5 $(CLUSTER_WORK)/eco_write_def.log; exit 1)

$(ECO_CLUSTER_RESULTS)/6_final.gds: $(ECO_CLUSTER_RESULTS)/6_final.def $(ECO_TILE_RESULTS)/6_final.gds \
		$(ECO_TILE_RESULTS)/vtc_tile.lef
	mkdir -p $(CLUSTER_WORK)/logs/asap7/vtc_cluster/eco $(CLUSTER_WORK)/reports/asap7/vtc_cluster/eco
	$(CLUSTER_ORFS) FLOW_VARIANT=eco TILE_VIEWS=$(ROOT)/$(ECO_TILE_RESULTS) \
		TILE_LEF=$(ROOT)/$(ECO_TILE_RESULTS)/vtc_tile.lef do-gds

.PHONY: eco-cluster
eco-cluster: eco-tile $(ECO_CLUSTER_RESULTS)/6_final.gds \
	$(addprefix $(ECO_CLUSTER_RESULTS)/6_final.,def odb v spef sdc)

# The project's own checks on release 1.1: scan flush, reset from X (the
# tile reads SATURATE back too), SLVT share, skew, the cluster's port
# registers and flat timing, with the ECO tile in place of the 1.0 tile.
# The floorplan is the 1.0 one, which the frozen check holds.
ECO_CHECKS = CHECKS_WORK=$(BUILD)/checks_eco CHECKS_TILE_STAGES=$(ECO_TILE_RESULTS) \
	CHECKS_TILE_DB=$(ECO_TILE_RESULTS)/6_final.odb CHECKS_TILE_SYNTH=$(ECO_TILE_RESULTS)/1_2_yosys.v \
	CHECKS_TILE_LIB_slow=$(ECO_TILE_RESULTS)/vtc_tile_slow.lib CHECKS_TILE_LIB_fast=$(ECO_TILE_RESULTS)/vtc_tile_fast.lib \
	CHECKS_RTL="$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))" \
	CHECKS_TILE_RESET="--top vtc_tile --header $(ECO_SRC)/rtl/vtc_tile.sv --clock clk=709 --reset rst_n=clk:2 \
		--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
		--read 0x10,0x11,0x12,0x13,0x14,0x15,0x16" \
	FLAT_TILE_STAGES=$(ECO_TILE_RESULTS) FLAT_WORK=$(BUILD)/flat_eco

.PHONY: eco-checks
eco-checks: eco-cluster
	$(MAKE) --no-print-directory checks check-ports-cluster flat-timing $(ECO_CHECKS)
	$(MAKE) --no-print-directory check-floorplan-tile check-floorplan-cluster
	$(MAKE) --no-print-directory equiv-tile-eco equiv-cluster

# Layout picture of the release 1.1 tile, the ECO's cells highlighted
doc/images/vtc_tile_eco.png: $(ECO_TILE_RESULTS)/6_final.def $(call content,flow/scripts/highlight_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(TILE_SYNTH_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=1000 HIGHLIGHT="eco_* u_regs.saturate_q*" \
		$(IMAGE) flow/scripts/highlight_image.tcl

.PHONY: eco-image
eco-image: doc/images/vtc_tile_eco.png

# The tile's scan flush and reset from X alone, for CI
.PHONY: eco-checks-tile
eco-checks-tile: eco-tile
	$(MAKE) --no-print-directory check-scan-tile check-reset-x-rtl check-reset-x-tile $(ECO_CHECKS)

# Flat timing of the cluster with the ECO tile's netlist and parasitics
.PHONY: eco-flat-timing
eco-flat-timing: eco-cluster
	$(MAKE) --no-print-directory flat-timing FLAT_TILE_STAGES=$(ECO_TILE_RESULTS) FLAT_WORK=$(BUILD)/flat_eco
