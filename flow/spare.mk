# Release 1.3: both grades laid out again with spare-cell groups
#
# Each grade's tile takes the synthesized netlist of its release (release
# 1.1's patched sources at 709 ps, the 1.2 grade's at 666 ps) and goes
# through the 1.0 floorplan, grid, pin, clock and scan scripts with the
# grade's constraints; flow/scripts/spare_cells.tcl adds the spare groups
# after the tap cells. The cluster is synthesized again on the spare tile's
# views. Only these flows name the spare script, so the 1.0, 1.1 and 1.2
# databases rebuild as before. The flow's FLOW_VARIANT keeps the results
# beside the others, in the folder named after the variant.
#
# $(call spare_flow,VARIANT,TILE_SDC,TILE_FUNC_SDC,TILE_NETLIST_DIR,CLUSTER_SDC,CLUSTER_SHIFT_SDC,PERIOD_PS)

SPARE_SCRIPT = $(ROOT)/flow/scripts/spare_cells.tcl
SPARE_TILE_GRID = 5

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
$$(SPARE_$(1)_TILE_RESULTS)/2_floorplan.odb: $$(SPARE_$(1)_TILE_RESULTS)/1_synth.odb flow/vtc_tile/config.mk \
		flow/pinplan.py flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl \
		$$(SPARE_SCRIPT) flow/spare.mk
	env POST_TAPCELL_TCL=$$(SPARE_SCRIPT) SPARE_LAYOUT=tile SPARE_GRID=$$(SPARE_TILE_GRID) \
		$$(SPARE_$(1)_TILE_ORFS) do-floorplan

$$(SPARE_$(1)_TILE_RESULTS)/3_place.odb: $$(SPARE_$(1)_TILE_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl
	$$(SPARE_$(1)_TILE_ORFS) do-place

$$(SPARE_$(1)_TILE_RESULTS)/4_cts.odb: $$(SPARE_$(1)_TILE_RESULTS)/3_place.odb flow/scripts/tile_clock_wires.tcl \
		flow/scripts/tile_cts_repair.tcl $(2)
	$$(SPARE_$(1)_TILE_ORFS) do-cts

$$(SPARE_$(1)_TILE_RESULTS)/5_1_grt.odb: $$(SPARE_$(1)_TILE_RESULTS)/4_cts.odb flow/scripts/tile_route_layers.tcl
	$$(SPARE_$(1)_TILE_ORFS) do-5_1_grt

$$(SPARE_$(1)_TILE_RESULTS)/5_route.odb: $$(SPARE_$(1)_TILE_RESULTS)/5_1_grt.odb
	$$(SPARE_$(1)_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$(SPARE_$(1)_TILE_RESULTS)/6_final.odb: $$(SPARE_$(1)_TILE_RESULTS)/5_route.odb
	$$(SPARE_$(1)_TILE_ORFS) do-finish

$$(SPARE_$(1)_TILE_RESULTS)/6_final.def: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb

$$(SPARE_$(1)_TILE_RESULTS)/6_final.gds: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb
	$$(SPARE_$(1)_TILE_ORFS) do-gds

# Timing of a saved stage at SS and FF
$$(SPARE_$(1)_TILE_REPORTS)/%_timing.rpt: $$(SPARE_$(1)_TILE_RESULTS)/%.odb $(2) flow/scripts/tile_timing.tcl
	LIB_FILES_SLOW="$$(call tile_libs,SS)" LIB_FILES_FAST="$$(call tile_libs,FF)" DESIGN_DB=$$< \
	SDC_IN=$(2) PLATFORM_DIR=$$(PLATFORM_DIR) REPORT_OUT=$$@ \
	$$(PNR) flow/scripts/tile_timing.tcl > $$(SPARE_$(1)_TILE_LOGS)/$$*_timing.log 2>&1 \
		|| (tail -5 $$(SPARE_$(1)_TILE_LOGS)/$$*_timing.log; exit 1)

# Abstract and timing views for the cluster, in functional mode, one session
# for each corner
$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_views.sdc: $(2) $(3)
	{ sed '/^set_driving_cell/d' $(2); sed -n '/^set_case_analysis/p' $(3); } > $$@

$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_%.lib: $$(SPARE_$(1)_TILE_RESULTS)/6_final.odb \
		$$(SPARE_$(1)_TILE_RESULTS)/vtc_tile_views.sdc flow/scripts/tile_views.tcl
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

$(eval $(call spare_flow,1500_spare,constraints/vtc_tile_1500.sdc,constraints/vtc_tile_1500_func.sdc,$(GRADE_TILE_RESULTS),constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc,666))
$(eval $(call spare_flow,spare,constraints/vtc_tile.sdc,constraints/vtc_tile_func.sdc,$(ECO_TILE_RESULTS),constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc,709))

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
