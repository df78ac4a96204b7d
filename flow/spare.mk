# Release 1.3: both grades laid out again with spare-cell groups

SPARE_SCRIPT = $(ROOT)/flow/scripts/spare_cells.tcl
SPARE_TILE_GRID = 5

# $(call spare_flow,VARIANT,TILE_SDC,TILE_FUNC_SDC,TILE_NETLIST_DIR,CLUSTER_SDC,CLUSTER_SHIFT_SDC,PERIOD_PS)
define spare_flow

SPARE_$(1)_TILE_SDC = $(2)
SPARE_$(1)_TILE_RESULTS = $$(TILE_WORK)/results/asap7/vtc_tile/$(1)
SPARE_$(1)_TILE_REPORTS = $$(TILE_WORK)/reports/asap7/vtc_tile/$(1)
SPARE_$(1)_TILE_LOGS = $$(TILE_WORK)/logs/asap7/vtc_tile/$(1)
SPARE_$(1)_TILE_ORFS = $$(TILE_ORFS) FLOW_VARIANT=$(1) SDC_FILE=$$(ROOT)/$(2) TILE_SDC_FILE=$$(ROOT)/$(2)

# The release's synthesized tile, unchanged
$$(SPARE_$(1)_TILE_RESULTS)/1_2_yosys.v: $(4)/1_2_yosys.v
	mkdir -p $$(SPARE_$(1)_TILE_RESULTS) $$(SPARE_$(1)_TILE_REPORTS) $$(SPARE_$(1)_TILE_LOGS)
	cp $(4)/1_2_yosys.v $$@
	cp $(2) $$(SPARE_$(1)_TILE_RESULTS)/1_2_yosys.sdc

$$(SPARE_$(1)_TILE_RESULTS)/1_synth.odb: $$(SPARE_$(1)_TILE_RESULTS)/1_2_yosys.v
	$$(SPARE_$(1)_TILE_ORFS) do-1_synth

# The spare groups go in after the tap cells
$$(SPARE_$(1)_TILE_RESULTS)/2_floorplan.odb: $$(SPARE_$(1)_TILE_RESULTS)/1_synth.odb \
		$$(call content,flow/vtc_tile/config.mk flow/pinplan.py flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl \
		flow/scripts/tile_pdn.tcl $$(SPARE_SCRIPT))
	env POST_TAPCELL_TCL=$$(SPARE_SCRIPT) SPARE_LAYOUT=tile SPARE_GRID=$$(SPARE_TILE_GRID) \
		$$(SPARE_$(1)_TILE_ORFS) do-floorplan

$$(SPARE_$(1)_TILE_RESULTS)/3_place.odb: $$(SPARE_$(1)_TILE_RESULTS)/2_floorplan.odb \
		$$(call content,flow/scripts/scan_stitch.tcl)
	$$(SPARE_$(1)_TILE_ORFS) do-place

$$(SPARE_$(1)_TILE_RESULTS)/4_cts.odb: $$(SPARE_$(1)_TILE_RESULTS)/3_place.odb \
		$$(call content,flow/scripts/tile_clock_wires.tcl flow/scripts/tile_cts_repair.tcl $(2))
	$$(SPARE_$(1)_TILE_ORFS) do-cts

$$(SPARE_$(1)_TILE_RESULTS)/5_1_grt.odb: $$(SPARE_$(1)_TILE_RESULTS)/4_cts.odb \
		$$(call content,flow/scripts/tile_route_layers.tcl)
	$$(SPARE_$(1)_TILE_ORFS) do-5_1_grt

$$(SPARE_$(1)_TILE_RESULTS)/5_route.odb: $$(SPARE_$(1)_TILE_RESULTS)/5_1_grt.odb
	$$(SPARE_$(1)_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$(SPARE_$(1)_TILE_RESULTS)/6_final.odb: $$(SPARE_$(1)_TILE_RESULTS)/5_route.odb
	$$(SPARE_$(1)_TILE_ORFS) do-finish

$$(SPARE_$(1)_TILE_RESULTS)/6_final.def: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb

$$(SPARE_$(1)_TILE_RESULTS)/6_final.gds: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb
	$$(SPARE_$(1)_TILE_ORFS) do-gds

# Timing of a saved stage at SS and FF
$$(SPARE_$(1)_TILE_REPORTS)/%_timing.rpt: $$(SPARE_$(1)_TILE_RESULTS)/%.odb \
		$$(call content,$(2) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$$(call tile_libs,SS)" LIB_FILES_FAST="$$(call tile_libs,FF)" DESIGN_DB=$$< \
	SDC_IN=$(2) PLATFORM_DIR=$$(PLATFORM_DIR) REPORT_OUT=$$@ \
	$$(PNR) flow/scripts/tile_timing.tcl > $$(SPARE_$(1)_TILE_LOGS)/$$*_timing.log 2>&1 \
		|| (tail -5 $$(SPARE_$(1)_TILE_LOGS)/$$*_timing.log; exit 1)

# Abstract and timing views for the cluster, in functional mode, one session
# for each corner
$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_views.sdc: $$(call content,$(2) $(3))
	mkdir -p $$(@D)
	{ sed '/^set_driving_cell/d' $(2); sed -n '/^set_case_analysis/p' $(3); } > $$@

$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_%.lib: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb \
		$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_views.sdc $$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$$(call tile_libs,$$(TILE_CORNER_$$*))" DESIGN_DB=$$< SPEF_IN=$$(SPARE_$(1)_TILE_RESULTS)/6_final.spef \
	SDC_IN=$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_CORNER=$$* LIB_OUT=$$@ \
	$$(if $$(filter slow,$$*),LEF_OUT=$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile.lef) \
	$$(PNR) flow/scripts/tile_views.tcl > $$(SPARE_$(1)_TILE_LOGS)/views_$$*.log 2>&1 \
		|| (tail -5 $$(SPARE_$(1)_TILE_LOGS)/views_$$*.log; exit 1)

$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile.lef: $$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_slow.lib

# Placed tile, for the floorplan and spare checks
$$(TILE_WORK)/placed_$(1).def: $$(SPARE_$(1)_TILE_RESULTS)/3_place.odb
	DESIGN_DB=$$< DEF_OUT=$$@ $$(PNR) flow/scripts/write_def.tcl

.PHONY: spare-tile-place-$(1) spare-tile-grt-$(1) spare-tile-$(1) spare-tile-timing-$(1)
spare-tile-place-$(1): $$(SPARE_$(1)_TILE_RESULTS)/3_place.odb $$(TILE_WORK)/placed_$(1).def
spare-tile-grt-$(1): spare-tile-place-$(1) $$(SPARE_$(1)_TILE_RESULTS)/5_1_grt.odb
spare-tile-$(1): spare-tile-grt-$(1) eco-faults $$(SPARE_$(1)_TILE_RESULTS)/6_final.gds \
	$$(addprefix $$(SPARE_$(1)_TILE_RESULTS)/,vtc_tile_slow.lib vtc_tile_typical.lib vtc_tile_fast.lib vtc_tile.lef)
spare-tile-timing-$(1): $$(foreach stage,3_place 4_cts 5_1_grt 6_final,$$(SPARE_$(1)_TILE_REPORTS)/$$(stage)_timing.rpt)

endef

define spare_cluster_flow

# The cluster on the spare tile's views, synthesized again against them. Flops
# stay LVT at both grades, as in the 1.2 grade.
SPARE_$(1)_CLUSTER_SDC = $$(ROOT)/$(2)
SPARE_$(1)_CLUSTER_RESULTS = $$(CLUSTER_WORK)/results/asap7/vtc_cluster/$(1)
SPARE_$(1)_CLUSTER_REPORTS = $$(CLUSTER_WORK)/reports/asap7/vtc_cluster/$(1)
SPARE_$(1)_CLUSTER_FLOORPLAN_DIR = $$(CLUSTER_WORK)/floorplan_$(1)
SPARE_$(1)_TILE_VIEWS = $$(ROOT)/$$(SPARE_$(1)_TILE_RESULTS)
SPARE_$(1)_CLUSTER_ORFS = $$(ORFS) DESIGN_CONFIG=$$(CLUSTER_CONFIG) WORK_HOME=$$(CLUSTER_WORK) NUM_CORES=$$(CLUSTER_CORES) \
	FLOW_VARIANT=$(1) CLUSTER_FLOORPLAN_DIR=$$(SPARE_$(1)_CLUSTER_FLOORPLAN_DIR) TILE_VIEWS=$$(SPARE_$(1)_TILE_VIEWS) \
	TILE_LEF=$$(SPARE_$(1)_TILE_VIEWS)/vtc_tile.lef TILE_LIB_SLOW=$$(SPARE_$(1)_TILE_VIEWS)/vtc_tile_slow.lib \
	TILE_LIB_FAST=$$(SPARE_$(1)_TILE_VIEWS)/vtc_tile_fast.lib SDC_FILE=$$(SPARE_$(1)_CLUSTER_SDC) \
	CLUSTER_SDC_FILE=$$(SPARE_$(1)_CLUSTER_SDC) DONT_USE_CELLS="$$(GRADE_CLUSTER_DONT_USE)"

$$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.v: $$(call content,$$(CLUSTER_RTL) $$(ECO_PATCHES) $$(SPARE_$(1)_CLUSTER_SDC)) \
		$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_slow.lib $$(call content,$$(ROOT)/tools/cluster_synth.tcl) | $$(ECO_SRC)/.applied
	mkdir -p $$(SPARE_$(1)_CLUSTER_RESULTS) $$(SPARE_$(1)_CLUSTER_REPORTS)
	DESIGN_NAME=vtc_cluster VERILOG_FILES="$$(GRADE_CLUSTER_RTL)" SDC_FILE=$$(SPARE_$(1)_CLUSTER_SDC) \
	LIB_FILES="$$(CLUSTER_LIBS)" BLOCK_LIB_FILES=$$(SPARE_$(1)_TILE_VIEWS)/vtc_tile_slow.lib SYNTH_BLACKBOXES=vtc_tile \
	LEF_FILES="$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CLUSTER_CELL_LEFS) $$(SPARE_$(1)_TILE_VIEWS)/vtc_tile.lef" \
	DONT_USE="$$(GRADE_CLUSTER_DONT_USE)" \
	SET_RC_TCL=$$(PLATFORM_DIR)/setRC.tcl SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(SPARE_$(1)_CLUSTER_REPORTS) \
	NUM_CORES=$$(CLUSTER_CORES) $$(CLUSTER_SYNTHESIZE) > $$(SPARE_$(1)_CLUSTER_REPORTS)/synth.log 2>&1 \
		|| (tail -20 $$(SPARE_$(1)_CLUSTER_REPORTS)/synth.log; exit 1)
	cp $$(SPARE_$(1)_CLUSTER_SDC) $$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.sdc

$$(SPARE_$(1)_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl: \
		$$(call content,$$(ROOT)/flow/cluster_floorplan.py $$(ROOT)/flow/cluster.mk $$(CLUSTER_CONFIG)) \
		$$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.v $$(SPARE_$(1)_TILE_RESULTS)/vtc_tile.lef
	$$(PYTHON) $$(ROOT)/flow/cluster_floorplan.py --tile-lef $$(SPARE_$(1)_TILE_VIEWS)/vtc_tile.lef \
		$$(foreach lef,$$(CLUSTER_CELL_LEFS),--cell-lef $$(lef)) --netlist $$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
		--out $$(SPARE_$(1)_CLUSTER_FLOORPLAN_DIR) --sources $$(CLUSTER_POWER_SOURCES) $$(CLUSTER_FLOORPLAN_ARGS) \
		| tee $$(SPARE_$(1)_CLUSTER_REPORTS)/floorplan.txt

# The spare groups go in after the tap cells
$$(SPARE_$(1)_CLUSTER_RESULTS)/2_floorplan.odb: $$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
		$$(SPARE_$(1)_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl $$(call content,$$(CLUSTER_CONFIG) $$(CLUSTER_FLOORPLAN_SCRIPTS)) \
		$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_fast.lib $$(call content,$$(SPARE_SCRIPT))
	env POST_TAPCELL_TCL=$$(SPARE_SCRIPT) SPARE_LAYOUT=cluster $$(SPARE_$(1)_CLUSTER_ORFS) do-1_synth do-floorplan

$$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def: $$(SPARE_$(1)_CLUSTER_RESULTS)/2_floorplan.odb \
		$$(call content,$$(CLUSTER_PLACE_SCRIPTS))
	$$(SPARE_$(1)_CLUSTER_ORFS) do-place
	cat $$(SPARE_$(1)_CLUSTER_REPORTS)/3_place_cells.txt $$(SPARE_$(1)_CLUSTER_REPORTS)/3_place_wns.txt \
		$$(SPARE_$(1)_CLUSTER_REPORTS)/3_place_tns.txt

$$(SPARE_$(1)_CLUSTER_RESULTS)/4_cts.odb: $$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def \
		$$(call content,$$(CLUSTER_CTS_SCRIPTS) $$(SPARE_$(1)_CLUSTER_SDC))
	$$(SPARE_$(1)_CLUSTER_ORFS) do-cts

$$(SPARE_$(1)_CLUSTER_RESULTS)/5_1_grt.odb: $$(SPARE_$(1)_CLUSTER_RESULTS)/4_cts.odb \
		$$(call content,$$(ROOT)/flow/scripts/cluster_route_layers.tcl)
	$$(SPARE_$(1)_CLUSTER_ORFS) do-5_1_grt

$$(SPARE_$(1)_CLUSTER_RESULTS)/5_route.odb: $$(SPARE_$(1)_CLUSTER_RESULTS)/5_1_grt.odb
	$$(SPARE_$(1)_CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.def: $$(SPARE_$(1)_CLUSTER_RESULTS)/5_route.odb \
		$$(call content,$$(ROOT)/flow/scripts/cluster_mesh_rc.tcl)
	$$(SPARE_$(1)_CLUSTER_ORFS) do-finish

$$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.gds: $$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.def $$(SPARE_$(1)_TILE_RESULTS)/6_final.gds
	$$(SPARE_$(1)_CLUSTER_ORFS) do-gds

.PHONY: spare-cluster-place-$(1) spare-cluster-grt-$(1) spare-cluster-$(1)
spare-cluster-place-$(1): spare-tile-$(1) $$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def
spare-cluster-grt-$(1): spare-cluster-place-$(1) $$(SPARE_$(1)_CLUSTER_RESULTS)/5_1_grt.odb
spare-cluster-$(1): spare-cluster-grt-$(1) $$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.def $$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.gds

endef

$(eval $(call spare_flow,1500_spare,constraints/vtc_tile_1500.sdc,constraints/vtc_tile_1500_func.sdc,$(GRADE_TILE_RESULTS),constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc,666))
$(eval $(call spare_flow,spare,constraints/vtc_tile.sdc,constraints/vtc_tile_func.sdc,$(ECO_TILE_RESULTS),constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc,709))
$(eval $(call spare_cluster_flow,1500_spare,constraints/vtc_cluster_1500.sdc))
$(eval $(call spare_cluster_flow,spare,constraints/vtc_cluster.sdc))

# Global routing overflow of the 1.50 GHz spare tile, routed again from its
# global route database: the total line of the congestion table must read
# 0 / 0 / 0. The self-test holds back 40% of every layer and must fail.
SPARE_OVERFLOW_DB = $(SPARE_1500_spare_TILE_RESULTS)/5_1_grt.odb
spare_overflow = DESIGN_DB=$(SPARE_OVERFLOW_DB) PLATFORM_DIR=$(PLATFORM_DIR) \
	ROUTE_LAYERS_TCL=flow/scripts/tile_route_layers.tcl ROUTE_LAYERS=M2-M5 $(1) \
	$(PNR) flow/scripts/route_overflow.tcl > $(2) 2>&1 || (tail -5 $(2); exit 1); \
	grep -E '^(Total|M[0-9]) ' $(2); \
	grep -Eq '^Total +[0-9]+ +[0-9]+ +[0-9.]+% +0 / +0 / +0$$' $(2) \
		|| { echo "global route overflows: $(SPARE_OVERFLOW_DB)"; exit 1; }

.PHONY: spare-tile-overflow spare-tile-overflow-selftest
spare-tile-overflow: $(SPARE_OVERFLOW_DB)
	$(call spare_overflow,,$(SPARE_1500_spare_TILE_LOGS)/route_overflow.log)

spare-tile-overflow-selftest: $(SPARE_OVERFLOW_DB)
	if $(MAKE) --no-print-directory spare-tile-overflow-reserve > /dev/null 2>&1; then \
		echo "self-test: overflow check passed with 40% held back"; exit 1; fi
	echo "self-test: overflow check fails with 40% held back, as it must"

.PHONY: spare-tile-overflow-reserve
spare-tile-overflow-reserve: $(SPARE_OVERFLOW_DB)
	$(call spare_overflow,ROUTE_ADJUSTMENT=0.4,$(SPARE_1500_spare_TILE_LOGS)/route_overflow_reserve.log)

# The project's own checks on one variant: scan flush (the spare flops in the
# chains), reset from X (the tile reads SATURATE back too), SLVT share, skew,
# the cluster's port registers, flat timing at the variant's period, the
# floorplan rules, the spare groups and equivalence to the release 1.1 RTL.
#
# $(call spare_checks,VARIANT,PERIOD_PS,TILE_FUNC_SDC,CLUSTER_SDC,CLUSTER_SHIFT_SDC)
define spare_checks

SPARE_$(1)_CHECKS = CHECKS_WORK=$$(BUILD)/checks_$(1) \
	CHECKS_TILE_STAGES=$$(SPARE_$(1)_TILE_RESULTS) CHECKS_CLUSTER_STAGES=$$(SPARE_$(1)_CLUSTER_RESULTS) \
	CHECKS_TILE_DB=$$(SPARE_$(1)_TILE_RESULTS)/6_final.odb CHECKS_CLUSTER_DB=$$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.odb \
	CHECKS_TILE_SYNTH=$$(SPARE_$(1)_TILE_RESULTS)/1_2_yosys.v CHECKS_CLUSTER_SYNTH=$$(SPARE_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
	CHECKS_TILE_LIB_slow=$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_slow.lib \
	CHECKS_TILE_LIB_fast=$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_fast.lib \
	CHECKS_RTL="$$(addprefix $$(ECO_SRC)/,$$(sort $$(wildcard rtl/*.sv)))" \
	CHECKS_TILE_RESET="--top vtc_tile --header $$(ECO_SRC)/rtl/vtc_tile.sv --clock clk=$(2) --reset rst_n=clk:2 \
		--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
		--read 0x10,0x11,0x12,0x13,0x14,0x15,0x16" \
	CHECKS_CLUSTER_RESET="--top vtc_cluster --header $$(ECO_SRC)/rtl/vtc_cluster.sv --clock clk=$(2) \
		--clock ring_clk=10000 --reset rst_n=clk:57 --reset ring_rst_n=ring_clk:4 \
		--watch sin_credit,sout_valid,sout_last --watch ring_out_valid@ring_clk --cycles 600" \
	CHECKS_TILE_SDC_func=$(3) \
	CHECKS_CLUSTER_SDC_func=$(4) CHECKS_CLUSTER_SDC_shift=$(5) \
	FLAT_TILE_STAGES=$$(SPARE_$(1)_TILE_RESULTS) FLAT_CLUSTER_STAGES=$$(SPARE_$(1)_CLUSTER_RESULTS) \
	FLAT_SDC=$(4) FLAT_SHIFT_SDC=$(5) FLAT_WORK=$$(BUILD)/flat_$(1)

.PHONY: spare-checks-$(1) spare-own-checks-$(1) spare-check-floorplan-$(1) spare-check-groups-$(1) spare-equiv-$(1)
spare-checks-$(1): spare-cluster-$(1)
	$$(MAKE) --no-print-directory spare-own-checks-$(1) spare-check-floorplan-$(1) spare-check-groups-$(1) \
		spare-equiv-$(1)

spare-own-checks-$(1):
	$$(MAKE) --no-print-directory checks check-ports-cluster flat-timing $$(SPARE_$(1)_CHECKS)

spare-check-floorplan-$(1): $$(TILE_WORK)/placed_$(1).def $$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def
	$$(PYTHON) scripts/check_floorplan.py tile $$(TILE_WORK)/placed_$(1).def $$(FLOORPLAN_LEFS) \
		--config flow/vtc_tile/config.mk
	$$(PYTHON) scripts/check_floorplan.py cluster $$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def $$(FLOORPLAN_LEFS) \
		--lef $$(SPARE_$(1)_TILE_RESULTS)/vtc_tile.lef --config flow/vtc_cluster/config.mk

spare-equiv-$(1): equiv-tile-$(subst _,-,$(1)) equiv-cluster-$(subst _,-,$(1))

# The groups on the placed and the routed layouts of both levels
spare-check-groups-$(1): $$(TILE_WORK)/placed_$(1).def $$(SPARE_$(1)_TILE_RESULTS)/6_final.def \
		$$(SPARE_$(1)_CLUSTER_RESULTS)/3_place.def $$(SPARE_$(1)_CLUSTER_RESULTS)/6_final.def
	$$(MAKE) --no-print-directory check-spares-tile check-spares-cluster SPARES_VARIANT=$(1)

endef

$(eval $(call spare_checks,1500_spare,666,constraints/vtc_tile_1500_func.sdc,constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc))
$(eval $(call spare_checks,spare,709,constraints/vtc_tile_func.sdc,constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc))

# Tables of the group places for the integration notes, from the routed
# 1.50 GHz layouts (both grades place their groups alike). The generator line
# gives the platform files under $FLOW_HOME, not this machine's install path.
doc/spare_groups_tile.rst: $(SPARE_1500_spare_TILE_RESULTS)/6_final.def $(call content,scripts/check_spares.py)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_spares.py tile $< $(addprefix --lef ,$(SPARES_TILE_LEFS)) --table $@ > /dev/null

doc/spare_groups_cluster.rst: $(SPARE_1500_spare_CLUSTER_RESULTS)/6_final.def $(call content,scripts/check_spares.py)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_spares.py cluster $(patsubst $(ROOT)/%,%,$<) $(addprefix --lef ,$(SPARES_TILE_LEFS) \
		$(SPARE_1500_spare_TILE_RESULTS)/vtc_tile.lef) --table $@ > /dev/null

.PHONY: spare-tables
spare-tables: doc/spare_groups_tile.rst doc/spare_groups_cluster.rst

# Layout pictures of both levels of each grade, the spare cells highlighted.
# At the cluster's width the top's own cells are drawn in a colour of their
# own, or the picture would show only the tiles and the groups.
SPARE_IMAGE_LEFS = $(TILE_SYNTH_LEFS)
doc/images/vtc_tile_%.png: $(TILE_WORK)/results/asap7/vtc_tile/%/6_final.def $(call content,flow/scripts/highlight_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(SPARE_IMAGE_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=1000 HIGHLIGHT="spare_g*" $(IMAGE) flow/scripts/highlight_image.tcl

doc/images/vtc_cluster_%.png: $(CLUSTER_WORK)/results/asap7/vtc_cluster/%/6_final.def \
		$(call content,flow/scripts/highlight_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(SPARE_IMAGE_LEFS) $(TILE_WORK)/results/asap7/vtc_tile/$*/vtc_tile.lef" DEF_IN=$< IMAGE_OUT=$@ \
		IMAGE_WIDTH=1600 HIGHLIGHT="spare_g*" HIGHLIGHT_OWN_CELLS=6 $(IMAGE) flow/scripts/highlight_image.tcl

.PHONY: spare-images
spare-images: $(foreach level,tile cluster,$(foreach variant,spare 1500_spare,doc/images/vtc_$(level)_$(variant).png))
