# Release 1.2: the 1.50 GHz grade of release 1.1
#
# Both levels are laid out anew from release 1.1's sources (the patched copy
# in build/eco/src) with the 1.0 floorplan, grid, pin, clock and scan
# scripts, and the grade's own constraints. The flow's FLOW_VARIANT keeps its
# results beside the 1.0 ones, in the folder named after the grade.

GRADE := 1500

# The tile
GRADE_TILE_SDC = constraints/vtc_tile_1500.sdc
GRADE_TILE_RESULTS = $(TILE_WORK)/results/asap7/vtc_tile/$(GRADE)
GRADE_TILE_REPORTS = $(TILE_WORK)/reports/asap7/vtc_tile/$(GRADE)
GRADE_TILE_LOGS = $(TILE_WORK)/logs/asap7/vtc_tile/$(GRADE)
GRADE_TILE_ORFS = $(TILE_ORFS) FLOW_VARIANT=$(GRADE) SDC_FILE=$(ROOT)/$(GRADE_TILE_SDC) \
	TILE_SDC_FILE=$(ROOT)/$(GRADE_TILE_SDC)

# Synthesis of the release 1.1 tile at the grade's period
$(GRADE_TILE_RESULTS)/1_2_yosys.v: $(call content,$(TILE_RTL) $(ECO_PATCHES) $(GRADE_TILE_SDC) tools/synth.tcl) \
		| $(ECO_SRC)/.applied
	mkdir -p $(GRADE_TILE_RESULTS) $(GRADE_TILE_REPORTS) $(GRADE_TILE_LOGS)
	DESIGN_NAME=vtc_tile VERILOG_FILES="$(ECO_TILE_RTL)" VERILOG_PARAMS="LANES=$(TILE_LANES)" \
	SDC_FILE=$(GRADE_TILE_SDC) LIB_FILES="$(TILE_SYNTH_LIBS)" LEF_FILES="$(TILE_SYNTH_LEFS)" \
	DONT_USE="$(TILE_SYNTH_DONT_USE)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(GRADE_TILE_REPORTS)/synth NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIZE) > $(GRADE_TILE_LOGS)/1_2_synth.log 2>&1 || (tail -20 $(GRADE_TILE_LOGS)/1_2_synth.log; exit 1)
	cp $(GRADE_TILE_SDC) $(GRADE_TILE_RESULTS)/1_2_yosys.sdc

# Layout stages, each from the saved one before it
$(GRADE_TILE_RESULTS)/1_synth.odb: $(GRADE_TILE_RESULTS)/1_2_yosys.v
	$(GRADE_TILE_ORFS) do-1_synth

$(GRADE_TILE_RESULTS)/2_floorplan.odb: $(GRADE_TILE_RESULTS)/1_synth.odb \
		$(call content,flow/vtc_tile/config.mk flow/pinplan.py flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl \
		flow/scripts/tile_pdn.tcl)
	$(GRADE_TILE_ORFS) do-floorplan

$(GRADE_TILE_RESULTS)/3_place.odb: $(GRADE_TILE_RESULTS)/2_floorplan.odb $(call content,flow/scripts/scan_stitch.tcl)
	$(GRADE_TILE_ORFS) do-place

$(GRADE_TILE_RESULTS)/4_cts.odb: $(GRADE_TILE_RESULTS)/3_place.odb $(call content,flow/scripts/tile_clock_wires.tcl \
		flow/scripts/tile_cts_repair.tcl $(GRADE_TILE_SDC))
	$(GRADE_TILE_ORFS) do-cts

$(GRADE_TILE_RESULTS)/5_1_grt.odb: $(GRADE_TILE_RESULTS)/4_cts.odb $(call content,flow/scripts/tile_route_layers.tcl)
	$(GRADE_TILE_ORFS) do-5_1_grt

$(GRADE_TILE_RESULTS)/5_route.odb: $(GRADE_TILE_RESULTS)/5_1_grt.odb
	$(GRADE_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(GRADE_TILE_RESULTS)/6_final.odb: $(GRADE_TILE_RESULTS)/5_route.odb
	$(GRADE_TILE_ORFS) do-finish

$(GRADE_TILE_RESULTS)/6_final.def: $(GRADE_TILE_RESULTS)/6_final.odb

$(GRADE_TILE_RESULTS)/6_final.gds: $(GRADE_TILE_RESULTS)/6_final.odb
	$(GRADE_TILE_ORFS) do-gds

# Timing of a saved stage at SS and FF, against the grade's constraints
$(GRADE_TILE_REPORTS)/%_timing.rpt: $(GRADE_TILE_RESULTS)/%.odb \
		$(call content,$(GRADE_TILE_SDC) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$(call tile_libs,SS)" LIB_FILES_FAST="$(call tile_libs,FF)" DESIGN_DB=$< \
	SDC_IN=$(GRADE_TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_OUT=$@ \
	$(PNR) flow/scripts/tile_timing.tcl > $(GRADE_TILE_LOGS)/$*_timing.log 2>&1 || (tail -5 $(GRADE_TILE_LOGS)/$*_timing.log; exit 1)

# Abstract and timing views for the cluster, in functional mode, one session
# for each corner
$(GRADE_TILE_RESULTS)/vtc_tile_views.sdc: $(call content,$(GRADE_TILE_SDC) constraints/vtc_tile_1500_func.sdc)
	mkdir -p $(@D)
	{ sed '/^set_driving_cell/d' $(GRADE_TILE_SDC); sed -n '/^set_case_analysis/p' constraints/vtc_tile_1500_func.sdc; } > $@

$(GRADE_TILE_RESULTS)/vtc_tile_%.lib: $(GRADE_TILE_RESULTS)/6_final.odb $(GRADE_TILE_RESULTS)/vtc_tile_views.sdc \
		$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$(call tile_libs,$(TILE_CORNER_$*))" DESIGN_DB=$< SPEF_IN=$(GRADE_TILE_RESULTS)/6_final.spef \
	SDC_IN=$(GRADE_TILE_RESULTS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* LIB_OUT=$@ $(if $(filter slow,$*),LEF_OUT=$(GRADE_TILE_RESULTS)/vtc_tile.lef) \
	$(PNR) flow/scripts/tile_views.tcl > $(GRADE_TILE_LOGS)/views_$*.log 2>&1 || (tail -5 $(GRADE_TILE_LOGS)/views_$*.log; exit 1)

$(GRADE_TILE_RESULTS)/vtc_tile.lef: $(GRADE_TILE_RESULTS)/vtc_tile_slow.lib

.PHONY: grade-tile-synth grade-tile-place grade-tile-cts grade-tile-grt grade-tile-route grade-tile grade-tile-timing
grade-tile-synth: eco-src $(GRADE_TILE_RESULTS)/1_2_yosys.v
grade-tile-place: grade-tile-synth $(GRADE_TILE_RESULTS)/3_place.odb
grade-tile-cts: grade-tile-place $(GRADE_TILE_RESULTS)/4_cts.odb
grade-tile-grt: grade-tile-cts $(GRADE_TILE_RESULTS)/5_1_grt.odb
grade-tile-route: grade-tile-grt $(GRADE_TILE_RESULTS)/5_route.odb
grade-tile: grade-tile-route eco-faults $(GRADE_TILE_RESULTS)/6_final.gds \
	$(addprefix $(GRADE_TILE_RESULTS)/,vtc_tile_slow.lib vtc_tile_typical.lib vtc_tile_fast.lib vtc_tile.lef)
grade-tile-timing: $(foreach stage,3_place 4_cts 5_1_grt 6_final,$(GRADE_TILE_REPORTS)/$(stage)_timing.rpt)

# The cluster, with the grade's tile views
GRADE_CLUSTER_SDC = $(ROOT)/constraints/vtc_cluster_1500.sdc
GRADE_CLUSTER_RESULTS = $(CLUSTER_WORK)/results/asap7/vtc_cluster/$(GRADE)
GRADE_CLUSTER_REPORTS = $(CLUSTER_WORK)/reports/asap7/vtc_cluster/$(GRADE)
GRADE_CLUSTER_FLOORPLAN_DIR = $(CLUSTER_WORK)/floorplan_$(GRADE)
GRADE_CLUSTER_RTL = $(patsubst $(ROOT)/rtl/%,$(ROOT)/$(ECO_SRC)/rtl/%,$(CLUSTER_RTL))
GRADE_TILE_VIEWS = $(ROOT)/$(GRADE_TILE_RESULTS)

# Flops stay LVT in the grade: an SLVT scan flop's shorter clock-to-output at
# FF eats most of the hold margin of a bare Q-to-SI hop. The 1.0 list left
# SLVT flops free, and synthesis took 15 of them at this period.
GRADE_CLUSTER_DONT_USE = $(CLUSTER_DONT_USE) DFFHQN*_ASAP7_75t_SL
GRADE_CLUSTER_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) NUM_CORES=$(CLUSTER_CORES) \
	FLOW_VARIANT=$(GRADE) CLUSTER_FLOORPLAN_DIR=$(GRADE_CLUSTER_FLOORPLAN_DIR) TILE_VIEWS=$(GRADE_TILE_VIEWS) \
	TILE_LEF=$(GRADE_TILE_VIEWS)/vtc_tile.lef TILE_LIB_SLOW=$(GRADE_TILE_VIEWS)/vtc_tile_slow.lib \
	TILE_LIB_FAST=$(GRADE_TILE_VIEWS)/vtc_tile_fast.lib SDC_FILE=$(GRADE_CLUSTER_SDC) \
	CLUSTER_SDC_FILE=$(GRADE_CLUSTER_SDC) DONT_USE_CELLS="$(GRADE_CLUSTER_DONT_USE)"

$(GRADE_CLUSTER_RESULTS)/1_2_yosys.v: $(call content,$(CLUSTER_RTL) $(ECO_PATCHES) $(GRADE_CLUSTER_SDC)) \
		$(GRADE_TILE_RESULTS)/vtc_tile_slow.lib $(call content,$(ROOT)/tools/cluster_synth.tcl $(ROOT)/flow/grade.mk) \
		| $(ECO_SRC)/.applied
	mkdir -p $(GRADE_CLUSTER_RESULTS) $(GRADE_CLUSTER_REPORTS)
	DESIGN_NAME=vtc_cluster VERILOG_FILES="$(GRADE_CLUSTER_RTL)" SDC_FILE=$(GRADE_CLUSTER_SDC) \
	LIB_FILES="$(CLUSTER_LIBS)" BLOCK_LIB_FILES=$(GRADE_TILE_VIEWS)/vtc_tile_slow.lib SYNTH_BLACKBOXES=vtc_tile \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(GRADE_TILE_VIEWS)/vtc_tile.lef" \
	DONT_USE="$(GRADE_CLUSTER_DONT_USE)" \
	SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl SYNTH_NETLIST=$@ SYNTH_REPORTS=$(GRADE_CLUSTER_REPORTS) \
	NUM_CORES=$(CLUSTER_CORES) $(CLUSTER_SYNTHESIZE) > $(GRADE_CLUSTER_REPORTS)/synth.log 2>&1 \
		|| (tail -20 $(GRADE_CLUSTER_REPORTS)/synth.log; exit 1)
	cp $(GRADE_CLUSTER_SDC) $(GRADE_CLUSTER_RESULTS)/1_2_yosys.sdc

$(GRADE_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl: $(call content,$(ROOT)/flow/cluster_floorplan.py $(ROOT)/flow/cluster.mk \
		$(CLUSTER_CONFIG)) $(GRADE_CLUSTER_RESULTS)/1_2_yosys.v $(GRADE_TILE_RESULTS)/vtc_tile.lef
	$(PYTHON) $(ROOT)/flow/cluster_floorplan.py --tile-lef $(GRADE_TILE_VIEWS)/vtc_tile.lef \
		$(foreach lef,$(CLUSTER_CELL_LEFS),--cell-lef $(lef)) --netlist $(GRADE_CLUSTER_RESULTS)/1_2_yosys.v \
		--out $(GRADE_CLUSTER_FLOORPLAN_DIR) --sources $(CLUSTER_POWER_SOURCES) $(CLUSTER_FLOORPLAN_ARGS) \
		| tee $(GRADE_CLUSTER_REPORTS)/floorplan.txt

$(GRADE_CLUSTER_RESULTS)/2_floorplan.odb: $(GRADE_CLUSTER_RESULTS)/1_2_yosys.v $(GRADE_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl \
		$(call content,$(CLUSTER_CONFIG) $(CLUSTER_FLOORPLAN_SCRIPTS)) $(GRADE_TILE_RESULTS)/vtc_tile_fast.lib
	$(GRADE_CLUSTER_ORFS) do-1_synth do-floorplan

$(GRADE_CLUSTER_RESULTS)/3_place.def: $(GRADE_CLUSTER_RESULTS)/2_floorplan.odb $(call content,$(CLUSTER_PLACE_SCRIPTS))
	$(GRADE_CLUSTER_ORFS) do-place
	cat $(GRADE_CLUSTER_REPORTS)/3_place_cells.txt $(GRADE_CLUSTER_REPORTS)/3_place_wns.txt \
		$(GRADE_CLUSTER_REPORTS)/3_place_tns.txt

$(GRADE_CLUSTER_RESULTS)/4_cts.odb: $(GRADE_CLUSTER_RESULTS)/3_place.def \
		$(call content,$(CLUSTER_CTS_SCRIPTS) $(GRADE_CLUSTER_SDC))
	$(GRADE_CLUSTER_ORFS) do-cts

$(GRADE_CLUSTER_RESULTS)/5_1_grt.odb: $(GRADE_CLUSTER_RESULTS)/4_cts.odb \
		$(call content,$(ROOT)/flow/scripts/cluster_route_layers.tcl)
	$(GRADE_CLUSTER_ORFS) do-5_1_grt

$(GRADE_CLUSTER_RESULTS)/5_route.odb: $(GRADE_CLUSTER_RESULTS)/5_1_grt.odb
	$(GRADE_CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(GRADE_CLUSTER_RESULTS)/6_final.def: $(GRADE_CLUSTER_RESULTS)/5_route.odb \
		$(call content,$(ROOT)/flow/scripts/cluster_mesh_rc.tcl)
	$(GRADE_CLUSTER_ORFS) do-finish

$(GRADE_CLUSTER_RESULTS)/6_final.gds: $(GRADE_CLUSTER_RESULTS)/6_final.def $(GRADE_TILE_RESULTS)/6_final.gds
	$(GRADE_CLUSTER_ORFS) do-gds

.PHONY: grade-cluster-synth grade-cluster-place grade-cluster-grt grade-cluster
grade-cluster-synth: grade-tile $(GRADE_CLUSTER_RESULTS)/1_2_yosys.v
grade-cluster-place: grade-cluster-synth $(GRADE_CLUSTER_RESULTS)/3_place.def
grade-cluster-grt: grade-cluster-place $(GRADE_CLUSTER_RESULTS)/5_1_grt.odb
grade-cluster: grade-cluster-grt $(GRADE_CLUSTER_RESULTS)/6_final.def $(GRADE_CLUSTER_RESULTS)/6_final.gds

# Placed tile for the floorplan check
$(TILE_WORK)/placed_$(GRADE).def: $(GRADE_TILE_RESULTS)/3_place.odb
	DESIGN_DB=$< DEF_OUT=$@ $(PNR) flow/scripts/write_def.tcl

# The project's own checks on the grade's layouts: scan flush, reset from X
# (the tile reads SATURATE back too), SLVT share, skew, the cluster's port
# registers, flat timing at the grade's period and the floorplan rules
GRADE_CHECKS = CHECKS_WORK=$(BUILD)/checks_$(GRADE) \
	CHECKS_TILE_STAGES=$(GRADE_TILE_RESULTS) CHECKS_CLUSTER_STAGES=$(GRADE_CLUSTER_RESULTS) \
	CHECKS_TILE_DB=$(GRADE_TILE_RESULTS)/6_final.odb CHECKS_CLUSTER_DB=$(GRADE_CLUSTER_RESULTS)/6_final.odb \
	CHECKS_TILE_SYNTH=$(GRADE_TILE_RESULTS)/1_2_yosys.v CHECKS_CLUSTER_SYNTH=$(GRADE_CLUSTER_RESULTS)/1_2_yosys.v \
	CHECKS_TILE_LIB_slow=$(GRADE_TILE_RESULTS)/vtc_tile_slow.lib CHECKS_TILE_LIB_fast=$(GRADE_TILE_RESULTS)/vtc_tile_fast.lib \
	CHECKS_RTL="$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))" \
	CHECKS_TILE_RESET="--top vtc_tile --header $(ECO_SRC)/rtl/vtc_tile.sv --clock clk=666 --reset rst_n=clk:2 \
		--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
		--read 0x10,0x11,0x12,0x13,0x14,0x15,0x16" \
	CHECKS_CLUSTER_RESET="--top vtc_cluster --header $(ECO_SRC)/rtl/vtc_cluster.sv --clock clk=666 \
		--clock ring_clk=10000 --reset rst_n=clk:57 --reset ring_rst_n=ring_clk:4 \
		--watch sin_credit,sout_valid,sout_last --watch ring_out_valid@ring_clk --cycles 600" \
	CHECKS_TILE_SDC_func=constraints/vtc_tile_1500_func.sdc \
	CHECKS_CLUSTER_SDC_func=constraints/vtc_cluster_1500.sdc CHECKS_CLUSTER_SDC_shift=constraints/vtc_cluster_1500_shift.sdc \
	FLAT_TILE_STAGES=$(GRADE_TILE_RESULTS) FLAT_CLUSTER_STAGES=$(GRADE_CLUSTER_RESULTS) \
	FLAT_SDC=constraints/vtc_cluster_1500.sdc FLAT_SHIFT_SDC=constraints/vtc_cluster_1500_shift.sdc \
	FLAT_WORK=$(BUILD)/flat_$(GRADE)

.PHONY: grade-checks grade-own-checks grade-check-floorplan grade-equiv
grade-checks: grade-cluster $(TILE_WORK)/placed_$(GRADE).def
	$(MAKE) --no-print-directory grade-own-checks grade-check-floorplan grade-equiv

grade-own-checks:
	$(MAKE) --no-print-directory checks check-ports-cluster flat-timing $(GRADE_CHECKS)

grade-check-floorplan: $(TILE_WORK)/placed_$(GRADE).def $(GRADE_CLUSTER_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py tile $(TILE_WORK)/placed_$(GRADE).def $(FLOORPLAN_LEFS) \
		--config flow/vtc_tile/config.mk
	$(PYTHON) scripts/check_floorplan.py cluster $(GRADE_CLUSTER_RESULTS)/3_place.def $(FLOORPLAN_LEFS) \
		--lef $(GRADE_TILE_RESULTS)/vtc_tile.lef --config flow/vtc_cluster/config.mk

# Both grade netlists against the release 1.1 RTL
grade-equiv: equiv-tile-$(GRADE) equiv-cluster-$(GRADE)

# Layout pictures of the grade
doc/images/vtc_tile_1500.png: $(GRADE_TILE_RESULTS)/6_final.def $(call content,flow/scripts/layout_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(TILE_SYNTH_LEFS)" DEF_IN=$< IMAGE_OUT=$@ $(IMAGE) flow/scripts/layout_image.tcl

$(ROOT)/doc/images/vtc_cluster_1500.png: $(GRADE_CLUSTER_RESULTS)/6_final.def \
		$(call content,$(ROOT)/flow/scripts/cluster_image.tcl)
	mkdir -p $(dir $@)
	CLUSTER_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CLUSTER_CELL_LEFS) $(GRADE_TILE_VIEWS)/vtc_tile.lef" \
	CLUSTER_DEF=$< CLUSTER_IMAGE=$@ CLUSTER_ROUTED=1 CLUSTER_IMAGE_WIDTH=800 $(IMAGE) $(ROOT)/flow/scripts/cluster_image.tcl

.PHONY: grade-image
grade-image: doc/images/vtc_tile_1500.png $(ROOT)/doc/images/vtc_cluster_1500.png
