# vtc_cluster: synthesis, layout, sign-off views and checks

include $(ROOT)/tools/cluster.mk

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-image cluster-early cluster-clean \
	cluster-utilization

CLUSTER_CONFIG = $(ROOT)/flow/vtc_cluster/config.mk
CLUSTER_WORK = $(ROOT)/$(BUILD)/vtc_cluster
CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/vtc_cluster/base
CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/vtc_cluster/base
CLUSTER_FLOORPLAN_DIR = $(CLUSTER_WORK)/floorplan
CLUSTER_CORES ?= 8
CLUSTER_POWER_SOURCES ?= $(ROOT)/signoff/vtc_cluster_power.toml

CLUSTER_RTL = $(sort $(wildcard $(ROOT)/rtl/*.sv))
$(call content_list,CLUSTER_RTL)
CLUSTER_SDC = $(ROOT)/constraints/vtc_cluster.sdc
CLUSTER_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
CLUSTER_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

TILE_VIEWS ?= $(ROOT)/$(BUILD)/vtc_tile/results/asap7/vtc_tile/base
TILE_LEF ?= $(TILE_VIEWS)/vtc_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/vtc_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/vtc_tile_fast.lib

CLUSTER_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(CLUSTER_CORES) \
	CLUSTER_FLOORPLAN_DIR=$(CLUSTER_FLOORPLAN_DIR) TILE_LEF=$(TILE_LEF) \
	TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST)

cluster-synth: $(CLUSTER_RESULTS)/1_2_yosys.v
cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-place: $(CLUSTER_RESULTS)/3_place.def
cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb
cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb
cluster-route: $(CLUSTER_RESULTS)/5_route.odb
cluster-final: $(CLUSTER_RESULTS)/6_final.def $(CLUSTER_RESULTS)/6_final.gds
cluster-image: $(ROOT)/doc/images/vtc_cluster_placed.png $(ROOT)/doc/images/vtc_cluster.png \
	$(ROOT)/doc/images/vtc_cluster_small.png

# The platform sets its own list of barred cells, so this one goes on the command line. Only
# flops with a scan twin are mapped, and scan flops and clock gates come from the RTL and the
# scan swap alone.
CLUSTER_ORFS += DONT_USE_CELLS="$(CLUSTER_DONT_USE)"

# Synthesis, with the tiles as hardened blocks timed by their slow view
$(CLUSTER_RESULTS)/1_2_yosys.v: $(call content,$(CLUSTER_RTL) $(CLUSTER_SDC)) $(TILE_LIB_SLOW) \
		$(call content,$(ROOT)/tools/cluster_synth.tcl)
	mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_REPORTS)
	DESIGN_NAME=vtc_cluster VERILOG_FILES="$(CLUSTER_RTL)" SDC_FILE=$(CLUSTER_SDC) \
	LIB_FILES="$(CLUSTER_LIBS)" BLOCK_LIB_FILES=$(TILE_LIB_SLOW) SYNTH_BLACKBOXES=vtc_tile \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(TILE_LEF)" \
	DONT_USE="$(CLUSTER_DONT_USE)" \
	SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_NETLIST=$@ SYNTH_REPORTS=$(CLUSTER_REPORTS) \
	NUM_CORES=$(CLUSTER_CORES) $(CLUSTER_SYNTHESIZE) > $(CLUSTER_REPORTS)/synth.log 2>&1 \
		|| (tail -20 $(CLUSTER_REPORTS)/synth.log; exit 1)
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc

# Outline, tile places, pins and bump map from the tile's abstract and the netlist
# The clock tree, about 2,600 repair buffers and 6,000 hold buffers come on top of the
# netlist's 2,800 um2. At the floorplan's own fill of 60% in the end columns and 50% in the
# strip, global routing overflowed there (up to 310% of the tracks), so both are filled less.
# The port registers and the ninth entry of each input FIFO added about a tenth to the west column's
# cells, and the columns take them at 44% so that the outline stays that of RTL freeze.
CLUSTER_FLOORPLAN_ARGS ?= --column-util 0.44 --strip-util 0.35
$(CLUSTER_FLOORPLAN_DIR)/floorplan.tcl: $(call content,$(ROOT)/flow/cluster_floorplan.py $(ROOT)/flow/cluster.mk \
		$(CLUSTER_CONFIG)) $(CLUSTER_RESULTS)/1_2_yosys.v $(TILE_LEF)
	$(PYTHON) $(ROOT)/flow/cluster_floorplan.py --tile-lef $(TILE_LEF) \
		$(foreach lef,$(CLUSTER_CELL_LEFS),--cell-lef $(lef)) --netlist $(CLUSTER_RESULTS)/1_2_yosys.v \
		--out $(CLUSTER_FLOORPLAN_DIR) --sources $(CLUSTER_POWER_SOURCES) $(CLUSTER_FLOORPLAN_ARGS) \
		| tee $(CLUSTER_REPORTS)/floorplan.txt

# Floorplan, tiles, pins, scan swap, taps and power grid
CLUSTER_FLOORPLAN_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/, \
	cluster_dont_use.tcl cluster_tiles.tcl cluster_pins.tcl scan_swap.tcl cluster_pdn.tcl cluster_pdn_check.tcl)
CLUSTER_PLACE_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/, cluster_global_place.tcl cluster_port_registers.tcl \
	cluster_scan_stitch.tcl cluster_place_report.tcl)

# The flow reads both corners' views of the tile from here on.
$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_FLOORPLAN_DIR)/floorplan.tcl \
		$(call content,$(CLUSTER_CONFIG) $(CLUSTER_FLOORPLAN_SCRIPTS)) $(TILE_LIB_FAST)
	$(CLUSTER_ORFS) do-1_synth do-floorplan

# Placement, the top's scan chains, and timing at the slow corner
$(CLUSTER_RESULTS)/3_place.def: $(CLUSTER_RESULTS)/2_floorplan.odb $(call content,$(CLUSTER_PLACE_SCRIPTS))
	$(CLUSTER_ORFS) do-place
	cat $(CLUSTER_REPORTS)/3_place_cells.txt $(CLUSTER_REPORTS)/3_place_wns.txt $(CLUSTER_REPORTS)/3_place_tns.txt

# Clock tree, routing and the final layout, each stage from the saved one before it
CLUSTER_CTS_SCRIPTS = $(addprefix $(ROOT)/flow/scripts/, cluster_clock_wires.tcl cluster_cts_repair.tcl)

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.def $(call content,$(CLUSTER_CTS_SCRIPTS) $(CLUSTER_SDC))
	$(CLUSTER_ORFS) do-cts

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb $(call content,$(ROOT)/flow/scripts/cluster_route_layers.tcl)
	$(CLUSTER_ORFS) do-5_1_grt

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(CLUSTER_RESULTS)/6_final.def: $(CLUSTER_RESULTS)/5_route.odb $(call content,$(ROOT)/flow/scripts/cluster_mesh_rc.tcl)
	$(CLUSTER_ORFS) do-finish

# The tile's own GDS is merged in under its macro.
$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.def $(TILE_VIEWS)/6_final.gds
	$(CLUSTER_ORFS) do-gds

$(ROOT)/doc/images/vtc_cluster_placed.png: $(CLUSTER_RESULTS)/3_place.def \
		$(call content,$(ROOT)/flow/scripts/cluster_image.tcl)
	mkdir -p $(dir $@)
	CLUSTER_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(TILE_LEF)" \
	CLUSTER_DEF=$< CLUSTER_IMAGE=$@ $(IMAGE) $(ROOT)/flow/scripts/cluster_image.tcl

$(ROOT)/doc/images/vtc_cluster.png: $(CLUSTER_RESULTS)/6_final.def $(call content,$(ROOT)/flow/scripts/cluster_image.tcl)
	mkdir -p $(dir $@)
	CLUSTER_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(TILE_LEF)" \
	CLUSTER_DEF=$< CLUSTER_IMAGE=$@ CLUSTER_ROUTED=1 $(IMAGE) $(ROOT)/flow/scripts/cluster_image.tcl

$(ROOT)/doc/images/vtc_cluster_small.png: $(CLUSTER_RESULTS)/6_final.def \
		$(call content,$(ROOT)/flow/scripts/cluster_image.tcl)
	mkdir -p $(dir $@)
	CLUSTER_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(TILE_LEF)" \
	CLUSTER_DEF=$< CLUSTER_IMAGE=$@ CLUSTER_ROUTED=1 CLUSTER_IMAGE_WIDTH=800 $(IMAGE) $(ROOT)/flow/scripts/cluster_image.tcl

# Constraints and taps of the placed layout, against the sign-off limits
cluster-early: $(CLUSTER_RESULTS)/3_place.def
	signoff run signoff/vtc_cluster.toml --early $<

cluster-clean:
	rm -rf $(CLUSTER_WORK)

# Cell utilization of the end columns and the strip in the finished layout
cluster-utilization: $(CLUSTER_RESULTS)/6_final.def
	DESIGN_DB=$(CLUSTER_RESULTS)/6_final.odb $(PNR) $(ROOT)/flow/scripts/cluster_utilization.tcl \
		| grep ' cells ' | tee $(CLUSTER_REPORTS)/utilization.txt
