# vtc_tile: synthesis, layout and hand-off views
#
# Included by the top Makefile, which runs from the project root and
# includes tools/flow.mk first.

TILE_WORK = build/vtc_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/vtc_tile/base
TILE_REPORTS = $(TILE_WORK)/reports/asap7/vtc_tile/base
TILE_LOGS = $(TILE_WORK)/logs/asap7/vtc_tile/base
TILE_CONFIG = $(abspath flow/vtc_tile/config.mk)
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_WORK))

TILE_LANES ?= 4
TILE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vtc_tile.json"))["files"]))')
TILE_SDC = constraints/vtc_tile.sdc

# Liberty of one corner (SS, TT or FF), LVT first
TILE_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
tile_libs = $(foreach vt,LVT SLVT, \
	$(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(TILE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(TILE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TILE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TILE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
TILE_SYNTH_LIBS = $(call tile_libs,SS)
TILE_SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Every flop is a DFFHQNx1 in LVT, whose scan twin SDFHx1 takes its place
# after the floorplan. Clock gates come only from the RTL.
TILE_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* \
	DFFL* DFFASR* DHL* DLL* DFFHQN*_ASAP7_75t_SL

$(TILE_RESULTS)/1_2_yosys.v: $(call content,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl)
	mkdir -p $(TILE_RESULTS) $(TILE_REPORTS) $(TILE_LOGS)
	DESIGN_NAME=vtc_tile VERILOG_FILES="$(TILE_RTL)" VERILOG_PARAMS="LANES=$(TILE_LANES)" \
	SDC_FILE=$(TILE_SDC) LIB_FILES="$(TILE_SYNTH_LIBS)" LEF_FILES="$(TILE_SYNTH_LEFS)" \
	DONT_USE="$(TILE_SYNTH_DONT_USE)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_REPORTS)/synth NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIZE) > $(TILE_LOGS)/1_2_synth.log 2>&1 || (tail -20 $(TILE_LOGS)/1_2_synth.log; exit 1)
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc

# Layout stages
$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_ORFS) do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(call content,flow/vtc_tile/config.mk flow/pinplan.py \
		flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl)
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(call content,flow/scripts/scan_stitch.tcl)
	$(TILE_ORFS) do-place

$(TILE_WORK)/placed.def: $(TILE_RESULTS)/3_place.odb
	DESIGN_DB=$< DEF_OUT=$@ $(PNR) flow/scripts/write_def.tcl

# Picture for the documents
doc/images/vtc_tile_placed.png: $(TILE_WORK)/placed.def $(call content,flow/scripts/layout_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(TILE_SYNTH_LEFS)" DEF_IN=$< IMAGE_OUT=$@ $(IMAGE) flow/scripts/layout_image.tcl

# Clock tree, routing and the final layout, each stage from the saved one
# before it
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(call content,flow/scripts/tile_clock_wires.tcl \
		flow/scripts/tile_cts_repair.tcl $(TILE_SDC))
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(call content,flow/scripts/tile_route_layers.tcl)
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(TILE_ORFS) do-gds

$(TILE_WORK)/final.def: $(TILE_RESULTS)/6_final.odb
	cp $(TILE_RESULTS)/6_final.def $@

# Timing of a saved stage at SS and FF
$(TILE_REPORTS)/%_timing.rpt: $(TILE_RESULTS)/%.odb $(call content,$(TILE_SDC) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$(call tile_libs,SS)" LIB_FILES_FAST="$(call tile_libs,FF)" DESIGN_DB=$< \
	SDC_IN=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_OUT=$@ \
	$(PNR) flow/scripts/tile_timing.tcl > $(TILE_LOGS)/$*_timing.log 2>&1 || (tail -5 $(TILE_LOGS)/$*_timing.log; exit 1)

# Abstract and timing views for the cluster, from the routed tile in
# functional mode, one session for each corner
TILE_VIEWS = $(TILE_RESULTS)
TILE_CORNER_slow = SS
TILE_CORNER_typical = TT
TILE_CORNER_fast = FF

$(TILE_VIEWS)/vtc_tile_views.sdc: $(call content,$(TILE_SDC) constraints/vtc_tile_func.sdc)
	mkdir -p $(@D)
	{ sed '/^set_driving_cell/d' $(TILE_SDC); sed -n '/^set_case_analysis/p' constraints/vtc_tile_func.sdc; } > $@

$(TILE_VIEWS)/vtc_tile_%.lib: $(TILE_RESULTS)/6_final.odb $(TILE_VIEWS)/vtc_tile_views.sdc \
		$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$(call tile_libs,$(TILE_CORNER_$*))" DESIGN_DB=$< SPEF_IN=$(TILE_RESULTS)/6_final.spef \
	SDC_IN=$(TILE_VIEWS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* LIB_OUT=$@ $(if $(filter slow,$*),LEF_OUT=$(TILE_VIEWS)/vtc_tile.lef) \
	$(PNR) flow/scripts/tile_views.tcl > $(TILE_LOGS)/views_$*.log 2>&1 || (tail -5 $(TILE_LOGS)/views_$*.log; exit 1)

$(TILE_VIEWS)/vtc_tile.lef: $(TILE_VIEWS)/vtc_tile_slow.lib

# Layout picture of the routed tile
doc/images/vtc_tile.png: $(TILE_WORK)/final.def $(call content,flow/scripts/layout_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(TILE_SYNTH_LEFS)" DEF_IN=$< IMAGE_OUT=$@ $(IMAGE) flow/scripts/layout_image.tcl

TILE_STAGES = 3_place 4_cts 5_1_grt 6_final

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-timing \
	tile-abstract tile-image tile-early tile-clean
tile-synth: $(TILE_RESULTS)/1_2_yosys.v
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_WORK)/placed.def
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-abstract: $(foreach role,slow typical fast,$(TILE_VIEWS)/vtc_tile_$(role).lib) $(TILE_VIEWS)/vtc_tile.lef
tile-final: $(TILE_WORK)/final.def $(TILE_RESULTS)/6_final.gds tile-abstract
tile-timing: $(foreach stage,$(TILE_STAGES),$(TILE_REPORTS)/$(stage)_timing.rpt)
tile-image: doc/images/vtc_tile_placed.png doc/images/vtc_tile.png

# Constraints and taps, judged on the placed tile
tile-early: $(TILE_WORK)/placed.def
	signoff run signoff/vtc_tile.toml --early $<

tile-clean:
	rm -rf $(TILE_WORK)
