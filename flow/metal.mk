# Release 1.4: accumulator saturation in SATURATE, a metal-only change on both 1.3 grades
#
# $(call metal_flow,VARIANT,SPARE_VARIANT,TILE_SDC,TILE_FUNC_SDC)

METAL_TILE_RTL = $(addprefix $(METAL_SRC)/,$(TILE_RTL))
METAL_THREADS ?= 8

define metal_flow

METAL_$(1)_SOURCE = $$(SPARE_$(2)_TILE_RESULTS)
METAL_$(1)_TILE_SDC = $(3)
METAL_$(1)_TILE_RESULTS = $$(TILE_WORK)/results/asap7/vtc_tile/$(1)
METAL_$(1)_TILE_REPORTS = $$(TILE_WORK)/reports/asap7/vtc_tile/$(1)
METAL_$(1)_TILE_LOGS = $$(TILE_WORK)/logs/asap7/vtc_tile/$(1)
METAL_$(1)_TILE_ORFS = $$(TILE_ORFS) FLOW_VARIANT=$(1) SDC_FILE=$$(ROOT)/$(3) TILE_SDC_FILE=$$(ROOT)/$(3)

# Synthesis of the 1.4 RTL with the grade's settings, for equivalence
$$(METAL_$(1)_TILE_RESULTS)/1_2_yosys.v: \
		$$(call content,$$(TILE_RTL) $$(ECO_PATCHES) $$(METAL_PATCHES) $(3) tools/synth.tcl) | $$(METAL_SRC)/.applied
	mkdir -p $$(METAL_$(1)_TILE_RESULTS) $$(METAL_$(1)_TILE_REPORTS) $$(METAL_$(1)_TILE_LOGS)
	DESIGN_NAME=vtc_tile VERILOG_FILES="$$(METAL_TILE_RTL)" VERILOG_PARAMS="LANES=$$(TILE_LANES)" \
	SDC_FILE=$(3) LIB_FILES="$$(TILE_SYNTH_LIBS)" LEF_FILES="$$(TILE_SYNTH_LEFS)" \
	DONT_USE="$$(TILE_SYNTH_DONT_USE)" SET_RC_TCL=$$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(METAL_$(1)_TILE_REPORTS)/synth NUM_CORES=$$(NUM_CORES) \
	$$(SYNTHESIZE) > $$(METAL_$(1)_TILE_LOGS)/1_2_synth.log 2>&1 \
		|| (tail -20 $$(METAL_$(1)_TILE_LOGS)/1_2_synth.log; exit 1)

# A copy of the routed 1.3 tile
$$(METAL_$(1)_TILE_RESULTS)/spare.odb: $$(METAL_$(1)_SOURCE)/6_final.odb
	mkdir -p $$(METAL_$(1)_TILE_RESULTS) $$(METAL_$(1)_TILE_REPORTS) $$(METAL_$(1)_TILE_LOGS)
	cp $$(METAL_$(1)_SOURCE)/6_final.odb $$@
	cp $$(METAL_$(1)_SOURCE)/6_final.spef $$(METAL_$(1)_TILE_RESULTS)/spare.spef
	cp $$(METAL_$(1)_SOURCE)/6_1_fill.sdc $$(METAL_$(1)_TILE_RESULTS)/spare.sdc

# The change, then the flow's final report and GDS
$$(METAL_$(1)_TILE_RESULTS)/6_1_fill.odb: $$(METAL_$(1)_TILE_RESULTS)/spare.odb $$(call content,$(3) \
		flow/scripts/metal_saturate.tcl flow/scripts/spare_procs.tcl flow/scripts/spare_flags.tcl)
	LIB_FILES_SLOW="$$(call tile_libs,SS)" LIB_FILES_FAST="$$(call tile_libs,FF)" DESIGN_DB=$$< \
	SPEF_IN=$$(METAL_$(1)_TILE_RESULTS)/spare.spef SDC_IN=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) \
	NUM_CORES=$$(METAL_THREADS) REPORT_OUT=$$(METAL_$(1)_TILE_REPORTS)/metal_saturate.rpt \
	USED_OUT=$$(METAL_$(1)_TILE_RESULTS)/spare_used.txt REGISTERS_OUT=$$(METAL_$(1)_TILE_RESULTS)/spare_registers.txt \
	DESIGN_OUT=$$@ \
	$$(PNR) flow/scripts/metal_saturate.tcl > $$(METAL_$(1)_TILE_LOGS)/6_0_metal.log 2>&1 \
		|| (tail -20 $$(METAL_$(1)_TILE_LOGS)/6_0_metal.log; exit 1)
	cp $$(METAL_$(1)_TILE_RESULTS)/spare.sdc $$(METAL_$(1)_TILE_RESULTS)/6_1_fill.sdc

$$(METAL_$(1)_TILE_RESULTS)/spare_used.txt $$(METAL_$(1)_TILE_RESULTS)/spare_registers.txt: \
	$$(METAL_$(1)_TILE_RESULTS)/6_1_fill.odb

$$(METAL_$(1)_TILE_RESULTS)/6_final.odb: $$(METAL_$(1)_TILE_RESULTS)/6_1_fill.odb
	$$(METAL_$(1)_TILE_ORFS) do-6_report

$$(addprefix $$(METAL_$(1)_TILE_RESULTS)/6_final.,def v spef): $$(METAL_$(1)_TILE_RESULTS)/6_final.odb

$$(METAL_$(1)_TILE_RESULTS)/6_final.gds: $$(METAL_$(1)_TILE_RESULTS)/6_final.odb
	$$(METAL_$(1)_TILE_ORFS) do-gds

$$(METAL_$(1)_TILE_REPORTS)/6_final_timing.rpt: $$(METAL_$(1)_TILE_RESULTS)/6_final.odb \
		$$(call content,$(3) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$$(call tile_libs,SS)" LIB_FILES_FAST="$$(call tile_libs,FF)" DESIGN_DB=$$< \
	SDC_IN=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) REPORT_OUT=$$@ \
	$$(PNR) flow/scripts/tile_timing.tcl > $$(METAL_$(1)_TILE_LOGS)/6_final_timing.log 2>&1 \
		|| (tail -5 $$(METAL_$(1)_TILE_LOGS)/6_final_timing.log; exit 1)

# Views for the cluster, one session for each corner
$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_views.sdc: $$(call content,$(3) $(4))
	mkdir -p $$(@D)
	{ sed '/^set_driving_cell/d' $(3); sed -n '/^set_case_analysis/p' $(4); } > $$@

$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_%.lib: $$(METAL_$(1)_TILE_RESULTS)/6_final.odb \
		$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_views.sdc $$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$$(call tile_libs,$$(TILE_CORNER_$$*))" DESIGN_DB=$$< SPEF_IN=$$(METAL_$(1)_TILE_RESULTS)/6_final.spef \
	SDC_IN=$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_CORNER=$$* LIB_OUT=$$@ \
	$$(if $$(filter slow,$$*),LEF_OUT=$$(METAL_$(1)_TILE_RESULTS)/vtc_tile.lef) \
	$$(PNR) flow/scripts/tile_views.tcl > $$(METAL_$(1)_TILE_LOGS)/views_$$*.log 2>&1 \
		|| (tail -5 $$(METAL_$(1)_TILE_LOGS)/views_$$*.log; exit 1)

$$(METAL_$(1)_TILE_RESULTS)/vtc_tile.lef: $$(METAL_$(1)_TILE_RESULTS)/vtc_tile_slow.lib

# The cluster keeps the 1.3 layout of its grade and takes the changed tile's GDS
METAL_$(1)_CLUSTER_SOURCE = $$(SPARE_$(2)_CLUSTER_RESULTS)
METAL_$(1)_CLUSTER_RESULTS = $$(CLUSTER_WORK)/results/asap7/vtc_cluster/$(1)

$$(addprefix $$(METAL_$(1)_CLUSTER_RESULTS)/,6_final.odb 6_final.v 6_final.spef 6_final.sdc 3_place.def 1_2_yosys.v): \
		$$(METAL_$(1)_CLUSTER_RESULTS)/%: $$(METAL_$(1)_CLUSTER_SOURCE)/6_final.def
	mkdir -p $$(@D)
	cp -p $$(METAL_$(1)_CLUSTER_SOURCE)/$$* $$@

# The DEF is written afresh from the 1.3 database, and the frozen table holds
# it against the DEF that the 1.3 flow wrote.
$$(METAL_$(1)_CLUSTER_RESULTS)/6_final.def: $$(METAL_$(1)_CLUSTER_SOURCE)/6_final.def \
		$$(call content,flow/scripts/write_def.tcl)
	mkdir -p $$(@D)
	DESIGN_DB=$$(METAL_$(1)_CLUSTER_SOURCE)/6_final.odb DEF_OUT=$$@ $$(PNR) flow/scripts/write_def.tcl \
		> $$(CLUSTER_WORK)/metal_write_def_$(1).log 2>&1 || (tail -5 $$(CLUSTER_WORK)/metal_write_def_$(1).log; exit 1)

$$(METAL_$(1)_CLUSTER_RESULTS)/6_final.gds: $$(METAL_$(1)_CLUSTER_RESULTS)/6_final.def $$(METAL_$(1)_TILE_RESULTS)/6_final.gds \
		$$(METAL_$(1)_TILE_RESULTS)/vtc_tile.lef
	mkdir -p $$(CLUSTER_WORK)/logs/asap7/vtc_cluster/$(1) $$(CLUSTER_WORK)/reports/asap7/vtc_cluster/$(1)
	$$(CLUSTER_ORFS) FLOW_VARIANT=$(1) TILE_VIEWS=$$(ROOT)/$$(METAL_$(1)_TILE_RESULTS) \
		TILE_LEF=$$(ROOT)/$$(METAL_$(1)_TILE_RESULTS)/vtc_tile.lef do-gds

.PHONY: metal-tile-$(1) metal-cluster-$(1) metal-tile-timing-$(1)
metal-tile-$(1): metal-faults $$(METAL_$(1)_TILE_RESULTS)/1_2_yosys.v $$(METAL_$(1)_TILE_RESULTS)/6_final.gds \
	$$(addprefix $$(METAL_$(1)_TILE_RESULTS)/,vtc_tile_slow.lib vtc_tile_typical.lib vtc_tile_fast.lib vtc_tile.lef)
metal-cluster-$(1): metal-tile-$(1) $$(METAL_$(1)_CLUSTER_RESULTS)/6_final.gds \
	$$(addprefix $$(METAL_$(1)_CLUSTER_RESULTS)/,6_final.def 6_final.odb 6_final.v 6_final.spef 6_final.sdc 3_place.def 1_2_yosys.v)
metal-tile-timing-$(1): $$(METAL_$(1)_TILE_REPORTS)/6_final_timing.rpt

endef

$(eval $(call metal_flow,1500_metal,1500_spare,constraints/vtc_tile_1500.sdc,constraints/vtc_tile_1500_func.sdc))
$(eval $(call metal_flow,metal,spare,constraints/vtc_tile.sdc,constraints/vtc_tile_func.sdc))

# The project's own checks on one grade of 1.4: scan flush with the chain
# lengths of the 1.3 layouts, reset from X, SLVT share, skew, the cluster's
# port registers, flat timing (the cluster's own stages are those of 1.3,
# which the change keeps), floorplan rules, the spare groups with the cells
# that the change used, equivalence, and the changed masks.
#
# $(call metal_checks,VARIANT,SPARE_VARIANT,PERIOD_PS,TILE_FUNC_SDC,CLUSTER_SDC,CLUSTER_SHIFT_SDC)
define metal_checks

METAL_$(1)_CHECKS = CHECKS_WORK=$$(BUILD)/checks_$(1) \
	CHECKS_TILE_STAGES=$$(METAL_$(1)_TILE_RESULTS) CHECKS_CLUSTER_STAGES=$$(METAL_$(1)_CLUSTER_RESULTS) \
	CHECKS_TILE_DB=$$(METAL_$(1)_TILE_RESULTS)/6_final.odb CHECKS_CLUSTER_DB=$$(METAL_$(1)_CLUSTER_RESULTS)/6_final.odb \
	CHECKS_TILE_SYNTH=$$(METAL_$(1)_TILE_RESULTS)/1_2_yosys.v CHECKS_CLUSTER_SYNTH=$$(METAL_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
	CHECKS_TILE_LIB_slow=$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_slow.lib \
	CHECKS_TILE_LIB_fast=$$(METAL_$(1)_TILE_RESULTS)/vtc_tile_fast.lib \
	CHECKS_RTL="$$(addprefix $$(METAL_SRC)/,$$(sort $$(wildcard rtl/*.sv)))" \
	CHECKS_TILE_RESET="--top vtc_tile --header $$(METAL_SRC)/rtl/vtc_tile.sv --clock clk=$(3) --reset rst_n=clk:2 \
		--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
		--read 0x10,0x11,0x12,0x13,0x14,0x15,0x16" \
	CHECKS_CLUSTER_RESET="--top vtc_cluster --header $$(METAL_SRC)/rtl/vtc_cluster.sv --clock clk=$(3) \
		--clock ring_clk=10000 --reset rst_n=clk:57 --reset ring_rst_n=ring_clk:4 \
		--watch sin_credit,sout_valid,sout_last --watch ring_out_valid@ring_clk --cycles 600" \
	CHECKS_TILE_SDC_func=$(4) \
	CHECKS_CLUSTER_SDC_func=$(5) CHECKS_CLUSTER_SDC_shift=$(6) \
	FLAT_TILE_STAGES=$$(METAL_$(1)_TILE_RESULTS) FLAT_CLUSTER_STAGES=$$(SPARE_$(2)_CLUSTER_RESULTS) \
	FLAT_SDC=$(5) FLAT_SHIFT_SDC=$(6) FLAT_WORK=$$(BUILD)/flat_$(1)

METAL_$(1)_BASE_CHECKS = CHECKS_WORK=$$(BUILD)/checks_$(1)/base \
	CHECKS_TILE_DB=$$(SPARE_$(2)_TILE_RESULTS)/6_final.odb CHECKS_CLUSTER_DB=$$(SPARE_$(2)_CLUSTER_RESULTS)/6_final.odb

.PHONY: metal-checks-$(1) metal-own-checks-$(1) metal-scan-lengths-$(1) metal-check-groups-$(1) metal-equiv-$(1) \
	metal-masks-$(1)
metal-checks-$(1): metal-cluster-$(1)
	$$(MAKE) --no-print-directory metal-own-checks-$(1) metal-scan-lengths-$(1) spare-check-floorplan-$(2) \
		metal-check-groups-$(1) metal-equiv-$(1) metal-masks-$(1)

metal-own-checks-$(1):
	$$(MAKE) --no-print-directory checks check-ports-cluster flat-timing $$(METAL_$(1)_CHECKS)

# Both flushes print each chain's length, and the lists must be equal
metal-scan-lengths-$(1):
	@mkdir -p $$(BUILD)/checks_$(1)
	$$(MAKE) --no-print-directory check-scan $$(METAL_$(1)_BASE_CHECKS) | tee $$(BUILD)/checks_$(1)/scan_base.log
	$$(MAKE) --no-print-directory check-scan $$(METAL_$(1)_CHECKS) | tee $$(BUILD)/checks_$(1)/scan_metal.log
	grep -E '^ +chain [0-9]+: [0-9]+ flops' $$(BUILD)/checks_$(1)/scan_base.log | sed 's/,.*//' > $$(BUILD)/checks_$(1)/lengths_base.txt
	grep -E '^ +chain [0-9]+: [0-9]+ flops' $$(BUILD)/checks_$(1)/scan_metal.log | sed 's/,.*//' > $$(BUILD)/checks_$(1)/lengths_metal.txt
	test -s $$(BUILD)/checks_$(1)/lengths_base.txt || { echo "FAIL no chain lengths in the 1.3 flush"; exit 1; }
	diff $$(BUILD)/checks_$(1)/lengths_base.txt $$(BUILD)/checks_$(1)/lengths_metal.txt \
		|| { echo "FAIL the chain lengths differ from release 1.3"; exit 1; }
	@echo "chain lengths as in release 1.3: $$$$(sed 's/^ *//' $$(BUILD)/checks_$(1)/lengths_metal.txt | tr '\n' ' ')"

# The groups of the changed tile, the used cells listed by the change
# script; the cluster's groups are those of 1.3
metal-check-groups-$(1): $$(METAL_$(1)_TILE_RESULTS)/6_final.def $$(METAL_$(1)_TILE_RESULTS)/spare_used.txt
	@mkdir -p $$(SPARES_WORK)
	$$(SPARES_CHECK) tile $$(METAL_$(1)_TILE_RESULTS)/6_final.def $$(addprefix --lef ,$$(SPARES_TILE_LEFS)) \
		--used $$(METAL_$(1)_TILE_RESULTS)/spare_used.txt
	$$(MAKE) --no-print-directory check-spares-cluster SPARES_CLUSTER_DEF=$$(METAL_$(1)_CLUSTER_RESULTS)/6_final.def \
		SPARES_TILE_LEF=$$(METAL_$(1)_TILE_RESULTS)/vtc_tile.lef

metal-equiv-$(1): equiv-tile-$(subst _,-,$(1)) equiv-cluster-$(subst _,-,$(1))

# Every base layer of the tile's GDS equal to 1.3's; the changed masks listed
metal-masks-$(1): $$(METAL_$(1)_TILE_RESULTS)/6_final.gds $$(SPARE_$(2)_TILE_RESULTS)/6_final.gds
	$$(MAKE) --no-print-directory compare-masks MASKS_OLD_GDS=$$(SPARE_$(2)_TILE_RESULTS)/6_final.gds \
		MASKS_NEW_GDS=$$(METAL_$(1)_TILE_RESULTS)/6_final.gds MASKS_REPORT=$$(BUILD)/masks/$(1).rpt

endef

$(eval $(call metal_checks,1500_metal,1500_spare,666,constraints/vtc_tile_1500_func.sdc,constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc))
$(eval $(call metal_checks,metal,spare,709,constraints/vtc_tile_func.sdc,constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc))

# Layout pictures of the changed tiles, the spare cells that the change used
# highlighted
doc/images/vtc_tile_1500_metal.png doc/images/vtc_tile_metal.png: doc/images/vtc_tile_%.png: \
		$(TILE_WORK)/results/asap7/vtc_tile/%/6_final.def $(TILE_WORK)/results/asap7/vtc_tile/%/spare_used.txt \
		$(call content,flow/scripts/highlight_image.tcl)
	mkdir -p doc/images
	LEF_FILES="$(SPARE_IMAGE_LEFS)" DEF_IN=$< IMAGE_OUT=$@ IMAGE_WIDTH=1000 HIGHLIGHT="" \
		HIGHLIGHT_FILE=$(TILE_WORK)/results/asap7/vtc_tile/$*/spare_used.txt $(IMAGE) flow/scripts/highlight_image.tcl

.PHONY: metal-images
metal-images: doc/images/vtc_tile_1500_metal.png doc/images/vtc_tile_metal.png
