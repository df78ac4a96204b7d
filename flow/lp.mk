# Releases 1.5 and 1.8: both grades laid out from a patched copy of the sources
#
# The tile and the cluster are synthesized from the copy in build/lp/src
# (release 1.5, variants lp and 1500_lp) or build/fix/src (release 1.8, fix
# and 1500_fix) and laid out with the 1.0 floorplan, grid, pin, clock and scan
# scripts, the spare groups of the next base-layer mix, and the power settings
# below. Release 1.8 keeps every setting of 1.5 and the tree settings of 1.6.

LP_TILE_RTL = $(addprefix $(LP_SRC)/,$(TILE_RTL))
LP_SOURCE_INPUTS = $(CLUSTER_RTL) $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES)
LP_CLUSTER_RTL = $(patsubst $(ROOT)/rtl/%,$(ROOT)/$(LP_SRC)/rtl/%,$(CLUSTER_RTL))
LP_THREADS ?= 8

# Source copy and its inputs for each variant
LP_TREE_lp = $(LP_SRC)
LP_TREE_1500_lp = $(LP_SRC)
LP_TREE_fix = $(FIX_SRC)
LP_TREE_1500_fix = $(FIX_SRC)
LP_INPUTS_lp = $(LP_SOURCE_INPUTS)
LP_INPUTS_1500_lp = $(LP_SOURCE_INPUTS)
LP_INPUTS_fix = $(LP_SOURCE_INPUTS) eco/fix/rtl.patch
LP_INPUTS_1500_fix = $(LP_SOURCE_INPUTS) eco/fix/rtl.patch

# Power settings of the tile
#
# Synthesis prices switching on the workload: 1% of power is worth 3% of
# area at 1.50 GHz and 5% at 1.41 GHz, where 3% left the tile 0.3% over its
# goal (run P2). The 1.8 tile at 1.41 GHz takes 7%: at 5% its closure logic
# and tree left it at 7.605 mW, 0.2% over the goal, and at 7% it spent
# 7.483 mW, at 73.1% placed utilization in place of 72.6% (run J1). The tree aims at a slew of 60 ps at the registers in place of
# the libraries' 33 ps, which takes a quarter of its buffers away. At
# 1.41 GHz it is built from buffers up to BUFx8. At 1.50 GHz that tree came
# 11 ps later than 1.4's, and the cluster's port registers 18 ps later with
# it, so BUFx12f stays in the list there. The 1.41 GHz tile of release 1.6
# takes BUFx10 as well: with BUFx8 at most its tree came 8 ps later than
# 1.5's and the cluster's port registers 23 ps later, and with BUFx12f the
# tile spent 0.9% more power, over its goal. Power recovery downsizes cells on
# paths with slack after the global-route repairs, and only swaps towards the
# higher threshold.
LP_SYNTH_POWER_1500_lp = 3
LP_SYNTH_POWER_lp = 5
LP_SYNTH_POWER_1500_fix = 3
LP_SYNTH_POWER_fix = 7
LP_TILE_CTS_ARGS_lp = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -max_slew 60
LP_TILE_CTS_ARGS_1500_lp = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-max_slew 60
LP_TILE_CTS_ARGS_fix = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L} \
	-max_slew 60
LP_TILE_CTS_ARGS_1500_fix = $(LP_TILE_CTS_ARGS_1500_lp)
LP_TILE_RECOVER_POWER = 50
LP_TILE_POWER = POWER_RECOVERY_PERCENT=$(LP_TILE_RECOVER_POWER) \
	POST_GLOBAL_ROUTE_TCL=$(ROOT)/flow/scripts/recover_power.tcl $(LP_POWER_HOOKS)

# Placement, the tree and the repairs price the power of the bench workload,
# played from a record of the ports (tools/lp_power.mk). The setting lasts
# one session, so each step that places or sizes sets it again.
LP_POWER_DIR = $(BUILD)/lp/power
LP_POWER_HOOKS = $(foreach step,GLOBAL_PLACE RESIZE DETAIL_PLACE REPAIR_TIMING_POST_PLACE FILLCELL, \
	PRE_$(step)_TCL=$(ROOT)/tools/power_test.tcl)

# $(call lp_tile_flow,VARIANT,TILE_SDC,TILE_FUNC_SDC)
define lp_tile_flow

LP_$(1)_TILE_SDC = $(2)
LP_$(1)_TILE_RESULTS = $$(TILE_WORK)/results/asap7/vtc_tile/$(1)
LP_$(1)_TILE_REPORTS = $$(TILE_WORK)/reports/asap7/vtc_tile/$(1)
LP_$(1)_TILE_LOGS = $$(TILE_WORK)/logs/asap7/vtc_tile/$(1)
# CTS_ARGS goes through the environment: on the make command line, a value
# that starts with a dash reaches the stock flow's own make calls in
# MAKEFLAGS, where it is read as an option.
LP_$(1)_TILE_VCD = $$(LP_POWER_DIR)/tile_$(1)_workload.vcd
LP_$(1)_TILE_ORFS = env POWER_TEST_VCD=$$(ROOT)/$$(LP_$(1)_TILE_VCD) POWER_TEST_SCOPE=vtc_tile_tb/dut \
	CTS_ARGS='$$(LP_TILE_CTS_ARGS_$(1))' $$(LP_ENV_$(1)) $$(TILE_ORFS) NUM_CORES=$$(LP_THREADS) FLOW_VARIANT=$(1) SDC_FILE=$$(ROOT)/$(2) \
	TILE_SDC_FILE=$$(ROOT)/$(2) $$(LP_TILE_POWER)

# Synthesis of the 1.5 RTL at the grade's period
$$(LP_$(1)_TILE_RESULTS)/1_2_yosys.v: $$(LP_$(1)_TILE_VCD) \
		$$(call content,$$(LP_INPUTS_$(1)) $(2) tools/synth.tcl flow/lp.mk) | $$(LP_TREE_$(1))/.applied
	mkdir -p $$(LP_$(1)_TILE_RESULTS) $$(LP_$(1)_TILE_REPORTS) $$(LP_$(1)_TILE_LOGS)
	DESIGN_NAME=vtc_tile VERILOG_FILES="$$(addprefix $$(LP_TREE_$(1))/,$$(TILE_RTL))" VERILOG_PARAMS="LANES=$$(TILE_LANES)" \
	SDC_FILE=$(2) LIB_FILES="$$(TILE_SYNTH_LIBS)" LEF_FILES="$$(TILE_SYNTH_LEFS)" \
	DONT_USE="$$(TILE_SYNTH_DONT_USE)" SET_RC_TCL=$$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(LP_$(1)_TILE_REPORTS)/synth NUM_CORES=$$(LP_THREADS) \
	SYNTH_ACTIVITY=$$(LP_$(1)_TILE_VCD) SYNTH_ACTIVITY_SCOPE=vtc_tile_tb/dut SYNTH_POWER=$$(LP_SYNTH_POWER_$(1)) \
	$$(SYNTHESIZE) > $$(LP_$(1)_TILE_LOGS)/1_2_synth.log 2>&1 \
		|| (tail -20 $$(LP_$(1)_TILE_LOGS)/1_2_synth.log; exit 1)
	cp $(2) $$(LP_$(1)_TILE_RESULTS)/1_2_yosys.sdc

$$(LP_$(1)_TILE_RESULTS)/1_synth.odb: $$(LP_$(1)_TILE_RESULTS)/1_2_yosys.v
	$$(LP_$(1)_TILE_ORFS) do-1_synth

# The spare groups go in after the tap cells
$$(LP_$(1)_TILE_RESULTS)/2_floorplan.odb: $$(LP_$(1)_TILE_RESULTS)/1_synth.odb $$(call content,flow/vtc_tile/config.mk \
		flow/pinplan.py flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl \
		$$(SPARE_SCRIPT) flow/lp.mk)
	env POST_TAPCELL_TCL=$$(SPARE_SCRIPT) SPARE_LAYOUT=tile SPARE_GRID=$$(SPARE_TILE_GRID) SPARE_MIX=next \
		$$(LP_$(1)_TILE_ORFS) do-floorplan

$$(LP_$(1)_TILE_RESULTS)/3_place.odb: $$(LP_$(1)_TILE_RESULTS)/2_floorplan.odb $$(LP_$(1)_TILE_VCD) \
		$$(call content,flow/scripts/scan_stitch.tcl tools/power_test.tcl flow/lp.mk)
	$$(LP_$(1)_TILE_ORFS) do-place

$$(LP_$(1)_TILE_RESULTS)/4_cts.odb: $$(LP_$(1)_TILE_RESULTS)/3_place.odb $$(call content,flow/scripts/tile_clock_wires.tcl \
		flow/scripts/tile_cts_repair.tcl tools/power_test_then.tcl $(2) flow/lp.mk)
	env POWER_TEST_THEN=$$(ROOT)/flow/scripts/tile_clock_wires.tcl \
		$$(LP_$(1)_TILE_ORFS) PRE_CTS_TCL=$$(ROOT)/tools/power_test_then.tcl do-cts

$$(LP_$(1)_TILE_RESULTS)/5_1_grt.odb: $$(LP_$(1)_TILE_RESULTS)/4_cts.odb $$(call content,flow/scripts/tile_route_layers.tcl \
		flow/scripts/recover_power.tcl tools/power_test.tcl tools/power_test_then.tcl flow/lp.mk)
	env POWER_TEST_THEN=$$(ROOT)/flow/scripts/tile_route_layers.tcl \
		$$(LP_$(1)_TILE_ORFS) PRE_GLOBAL_ROUTE_TCL=$$(ROOT)/tools/power_test_then.tcl do-5_1_grt

$$(LP_$(1)_TILE_RESULTS)/5_route.odb: $$(LP_$(1)_TILE_RESULTS)/5_1_grt.odb
	$$(LP_$(1)_TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$(LP_$(1)_TILE_RESULTS)/6_final.odb: $$(LP_$(1)_TILE_RESULTS)/5_route.odb
	$$(LP_$(1)_TILE_ORFS) do-finish

$$(addprefix $$(LP_$(1)_TILE_RESULTS)/6_final.,def v spef): $$(LP_$(1)_TILE_RESULTS)/6_final.odb

$$(LP_$(1)_TILE_RESULTS)/6_final.gds: $$(LP_$(1)_TILE_RESULTS)/6_final.odb
	$$(LP_$(1)_TILE_ORFS) do-gds

# Timing of a saved stage at SS and FF
$$(LP_$(1)_TILE_REPORTS)/%_timing.rpt: $$(LP_$(1)_TILE_RESULTS)/%.odb $$(call content,$(2) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$$(call tile_libs,SS)" LIB_FILES_FAST="$$(call tile_libs,FF)" DESIGN_DB=$$< \
	SDC_IN=$(2) PLATFORM_DIR=$$(PLATFORM_DIR) REPORT_OUT=$$@ \
	$$(PNR) flow/scripts/tile_timing.tcl > $$(LP_$(1)_TILE_LOGS)/$$*_timing.log 2>&1 \
		|| (tail -5 $$(LP_$(1)_TILE_LOGS)/$$*_timing.log; exit 1)

# Abstract and timing views for the cluster, in functional mode, one session
# for each corner
$$(LP_$(1)_TILE_RESULTS)/vtc_tile_views.sdc: $$(call content,$(2) $(3))
	mkdir -p $$(@D)
	{ sed '/^set_driving_cell/d' $(2); sed -n '/^set_case_analysis/p' $(3); } > $$@

$$(LP_$(1)_TILE_RESULTS)/vtc_tile_%.lib: $$(LP_$(1)_TILE_RESULTS)/6_final.odb \
		$$(LP_$(1)_TILE_RESULTS)/vtc_tile_views.sdc $$(call content,flow/scripts/tile_views.tcl)
	LIB_FILES="$$(call tile_libs,$$(TILE_CORNER_$$*))" DESIGN_DB=$$< SPEF_IN=$$(LP_$(1)_TILE_RESULTS)/6_final.spef \
	SDC_IN=$$(LP_$(1)_TILE_RESULTS)/vtc_tile_views.sdc \
	PLATFORM_DIR=$$(PLATFORM_DIR) VIEW_CORNER=$$* LIB_OUT=$$@ \
	$$(if $$(filter slow,$$*),LEF_OUT=$$(LP_$(1)_TILE_RESULTS)/vtc_tile.lef) \
	$$(PNR) flow/scripts/tile_views.tcl > $$(LP_$(1)_TILE_LOGS)/views_$$*.log 2>&1 \
		|| (tail -5 $$(LP_$(1)_TILE_LOGS)/views_$$*.log; exit 1)

$$(LP_$(1)_TILE_RESULTS)/vtc_tile.lef: $$(LP_$(1)_TILE_RESULTS)/vtc_tile_slow.lib

# Placed tile, for the floorplan and spare checks
$$(TILE_WORK)/placed_$(1).def: $$(LP_$(1)_TILE_RESULTS)/3_place.odb
	DESIGN_DB=$$< DEF_OUT=$$@ $$(PNR) flow/scripts/write_def.tcl

.PHONY: lp-tile-place-$(1) lp-tile-grt-$(1) lp-tile-$(1) lp-tile-timing-$(1)
lp-tile-place-$(1): $$(LP_TREE_$(1))/.applied $$(LP_$(1)_TILE_RESULTS)/3_place.odb $$(TILE_WORK)/placed_$(1).def
lp-tile-grt-$(1): lp-tile-place-$(1) $$(LP_$(1)_TILE_RESULTS)/5_1_grt.odb
lp-tile-$(1): lp-tile-grt-$(1) $$(LP_FAULTS_$(1)) $$(LP_$(1)_TILE_RESULTS)/6_final.gds \
	$$(addprefix $$(LP_$(1)_TILE_RESULTS)/,vtc_tile_slow.lib vtc_tile_typical.lib vtc_tile_fast.lib vtc_tile.lef)
lp-tile-timing-$(1): $$(foreach stage,3_place 4_cts 5_1_grt 6_final,$$(LP_$(1)_TILE_REPORTS)/$$(stage)_timing.rpt)

endef

LP_FAULTS_lp = lp-faults
LP_FAULTS_1500_lp = lp-faults
LP_FAULTS_fix = fix-faults
LP_FAULTS_1500_fix = fix-faults

$(eval $(call lp_tile_flow,1500_lp,constraints/vtc_tile_1500.sdc,constraints/vtc_tile_1500_func.sdc))
$(eval $(call lp_tile_flow,lp,constraints/vtc_tile.sdc,constraints/vtc_tile_func.sdc))
$(eval $(call lp_tile_flow,1500_fix,constraints/vtc_tile_1500.sdc,constraints/vtc_tile_1500_func.sdc))
$(eval $(call lp_tile_flow,fix,constraints/vtc_tile.sdc,constraints/vtc_tile_func.sdc))

LP_PERIOD_1500_lp = 0.666
LP_PERIOD_lp = 0.709
LP_PERIOD_1500_fix = 0.666
LP_PERIOD_fix = 0.709
LP_FUNC_SDC_1500_lp = constraints/vtc_tile_1500_func.sdc
LP_FUNC_SDC_lp = constraints/vtc_tile_func.sdc
LP_FUNC_SDC_1500_fix = constraints/vtc_tile_1500_func.sdc
LP_FUNC_SDC_fix = constraints/vtc_tile_func.sdc

# Power settings of the cluster
#
# The top's tree is built with the settings of flow/vtc_cluster/config.mk
# (buffers up to BUFx12f, skew bound 40 ps), which sets CTS_ARGS itself. Its
# own logic is priced like the tile's.
# The end columns keep the widths of the 1.0 floorplan, and with them the
# outline and the bump feed points of the sign-off configurations. The 1.5
# netlists fill them to 45% in place of 44%.
LP_CLUSTER_FLOORPLAN_ARGS = $(CLUSTER_FLOORPLAN_ARGS) --column-widths 27.648 23.328
LP_CLUSTER_SYNTH_POWER_1500_lp = 3
LP_CLUSTER_SYNTH_POWER_lp = 3
LP_CLUSTER_SYNTH_POWER_1500_fix = 3
LP_CLUSTER_SYNTH_POWER_fix = 3

# Release 1.8 takes the place of 1.5 at the same clock arrival at the
# stream port registers. The 1.5 trees kept none of the rounds that even the
# top's tree out, and a round kept in a 1.6 tree moved that arrival by up to
# 50 ps, so the 1.6 to 1.8 trees stay as built. The 1.6 netlists loaded the upper
# levels of the top's tree more than 1.5's, up to 11 ps a level slower with
# BUFx12f, so BUFx16f joins the list, which took the 1.50 GHz port registers
# from 18 to 6 ps after 1.5's.
LP_CLUSTER_TREE_ROUNDS_fix = 0
LP_CLUSTER_TREE_ROUNDS_1500_fix = 0
LP_CLUSTER_TREE_BUFFERS_fix = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L
LP_CLUSTER_TREE_BUFFERS_1500_fix = $(LP_CLUSTER_TREE_BUFFERS_fix)

# $(call lp_cluster_flow,VARIANT,CLUSTER_SDC)
define lp_cluster_flow

LP_$(1)_CLUSTER_SDC = $$(ROOT)/$(2)
LP_$(1)_CLUSTER_RESULTS = $$(CLUSTER_WORK)/results/asap7/vtc_cluster/$(1)
LP_$(1)_CLUSTER_REPORTS = $$(CLUSTER_WORK)/reports/asap7/vtc_cluster/$(1)
LP_$(1)_CLUSTER_FLOORPLAN_DIR = $$(CLUSTER_WORK)/floorplan_$(1)
LP_$(1)_TILE_VIEWS = $$(ROOT)/$$(LP_$(1)_TILE_RESULTS)
LP_$(1)_CLUSTER_VCD = $$(LP_POWER_DIR)/cluster_$(1)_workload.vcd
LP_$(1)_CLUSTER_ORFS = env POWER_TEST_VCD=$$(ROOT)/$$(LP_$(1)_CLUSTER_VCD) POWER_TEST_SCOPE=vtc_cluster_tb/dut \
	$$(if $$(LP_CLUSTER_TREE_ROUNDS_$(1)),CLUSTER_TREE_ROUNDS=$$(LP_CLUSTER_TREE_ROUNDS_$(1))) \
	$$(if $$(LP_CLUSTER_TREE_BUFFERS_$(1)),CLUSTER_TREE_BUFFERS='$$(LP_CLUSTER_TREE_BUFFERS_$(1))') \
	$$(ORFS) DESIGN_CONFIG=$$(CLUSTER_CONFIG) WORK_HOME=$$(CLUSTER_WORK) NUM_CORES=$$(LP_THREADS) \
	FLOW_VARIANT=$(1) CLUSTER_FLOORPLAN_DIR=$$(LP_$(1)_CLUSTER_FLOORPLAN_DIR) TILE_VIEWS=$$(LP_$(1)_TILE_VIEWS) \
	TILE_LEF=$$(LP_$(1)_TILE_VIEWS)/vtc_tile.lef TILE_LIB_SLOW=$$(LP_$(1)_TILE_VIEWS)/vtc_tile_slow.lib \
	TILE_LIB_FAST=$$(LP_$(1)_TILE_VIEWS)/vtc_tile_fast.lib SDC_FILE=$$(LP_$(1)_CLUSTER_SDC) \
	CLUSTER_SDC_FILE=$$(LP_$(1)_CLUSTER_SDC) DONT_USE_CELLS="$$(GRADE_CLUSTER_DONT_USE)" \
	POWER_RECOVERY_PERCENT=$$(LP_TILE_RECOVER_POWER) POST_GLOBAL_ROUTE_TCL=$$(ROOT)/flow/scripts/recover_power.tcl \
	$$(LP_POWER_HOOKS)

# Synthesis of the 1.5 RTL against the 1.5 tile's views
$$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.v: $$(LP_$(1)_TILE_RESULTS)/vtc_tile_slow.lib $$(LP_$(1)_CLUSTER_VCD) \
		$$(call content,$$(LP_INPUTS_$(1)) $(2) tools/cluster_synth.tcl flow/lp.mk) | $$(LP_TREE_$(1))/.applied
	mkdir -p $$(LP_$(1)_CLUSTER_RESULTS) $$(LP_$(1)_CLUSTER_REPORTS)
	DESIGN_NAME=vtc_cluster VERILOG_FILES="$$(patsubst $$(ROOT)/rtl/%,$$(ROOT)/$$(LP_TREE_$(1))/rtl/%,$$(CLUSTER_RTL))" SDC_FILE=$$(LP_$(1)_CLUSTER_SDC) \
	LIB_FILES="$$(CLUSTER_LIBS)" BLOCK_LIB_FILES=$$(LP_$(1)_TILE_VIEWS)/vtc_tile_slow.lib SYNTH_BLACKBOXES=vtc_tile \
	LEF_FILES="$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $$(CLUSTER_CELL_LEFS) $$(LP_$(1)_TILE_VIEWS)/vtc_tile.lef" \
	DONT_USE="$$(GRADE_CLUSTER_DONT_USE)" SET_RC_TCL=$$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$$@ SYNTH_REPORTS=$$(LP_$(1)_CLUSTER_REPORTS) NUM_CORES=$$(LP_THREADS) \
	SYNTH_ACTIVITY=$$(ROOT)/$$(LP_$(1)_CLUSTER_VCD) SYNTH_ACTIVITY_SCOPE=vtc_cluster_tb/dut \
	SYNTH_POWER=$$(LP_CLUSTER_SYNTH_POWER_$(1)) \
	$$(CLUSTER_SYNTHESIZE) > $$(LP_$(1)_CLUSTER_REPORTS)/synth.log 2>&1 \
		|| (tail -20 $$(LP_$(1)_CLUSTER_REPORTS)/synth.log; exit 1)
	cp $$(LP_$(1)_CLUSTER_SDC) $$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.sdc

$$(LP_$(1)_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl: $$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.v $$(LP_$(1)_TILE_RESULTS)/vtc_tile.lef \
		$$(call content,$$(ROOT)/flow/cluster_floorplan.py $$(CLUSTER_CONFIG) $$(CLUSTER_POWER_SOURCES) flow/lp.mk)
	$$(PYTHON) $$(ROOT)/flow/cluster_floorplan.py --tile-lef $$(LP_$(1)_TILE_VIEWS)/vtc_tile.lef \
		$$(foreach lef,$$(CLUSTER_CELL_LEFS),--cell-lef $$(lef)) --netlist $$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
		--out $$(LP_$(1)_CLUSTER_FLOORPLAN_DIR) --sources $$(LP_$(1)_CLUSTER_FLOORPLAN_DIR)/power.toml \
		$$(LP_CLUSTER_FLOORPLAN_ARGS) | tee $$(LP_$(1)_CLUSTER_REPORTS)/floorplan.txt
	cmp $$(LP_$(1)_CLUSTER_FLOORPLAN_DIR)/power.toml $$(CLUSTER_POWER_SOURCES)

# The spare groups go in after the tap cells
$$(LP_$(1)_CLUSTER_RESULTS)/2_floorplan.odb: $$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
		$$(LP_$(1)_CLUSTER_FLOORPLAN_DIR)/floorplan.tcl $$(LP_$(1)_TILE_RESULTS)/vtc_tile_fast.lib \
		$$(call content,$$(CLUSTER_CONFIG) $$(CLUSTER_FLOORPLAN_SCRIPTS) $$(SPARE_SCRIPT) flow/lp.mk)
	env POST_TAPCELL_TCL=$$(SPARE_SCRIPT) SPARE_LAYOUT=cluster SPARE_MIX=next $$(LP_$(1)_CLUSTER_ORFS) do-1_synth do-floorplan

$$(LP_$(1)_CLUSTER_RESULTS)/3_place.def: $$(LP_$(1)_CLUSTER_RESULTS)/2_floorplan.odb \
		$$(call content,$$(CLUSTER_PLACE_SCRIPTS) tools/power_test.tcl flow/lp.mk)
	$$(LP_$(1)_CLUSTER_ORFS) do-place
	cat $$(LP_$(1)_CLUSTER_REPORTS)/3_place_cells.txt $$(LP_$(1)_CLUSTER_REPORTS)/3_place_wns.txt \
		$$(LP_$(1)_CLUSTER_REPORTS)/3_place_tns.txt

$$(LP_$(1)_CLUSTER_RESULTS)/4_cts.odb: $$(LP_$(1)_CLUSTER_RESULTS)/3_place.def \
		$$(call content,$$(CLUSTER_CTS_SCRIPTS) $$(LP_$(1)_CLUSTER_SDC) tools/power_test_then.tcl flow/lp.mk)
	env POWER_TEST_THEN=$$(ROOT)/flow/scripts/cluster_clock_wires.tcl \
		$$(LP_$(1)_CLUSTER_ORFS) PRE_CTS_TCL=$$(ROOT)/tools/power_test_then.tcl do-cts

$$(LP_$(1)_CLUSTER_RESULTS)/5_1_grt.odb: $$(LP_$(1)_CLUSTER_RESULTS)/4_cts.odb $$(call content,flow/scripts/cluster_route_layers.tcl \
		flow/scripts/recover_power.tcl tools/power_test.tcl tools/power_test_then.tcl flow/lp.mk)
	env POWER_TEST_THEN=$$(ROOT)/flow/scripts/cluster_route_layers.tcl \
		$$(LP_$(1)_CLUSTER_ORFS) PRE_GLOBAL_ROUTE_TCL=$$(ROOT)/tools/power_test_then.tcl do-5_1_grt

$$(LP_$(1)_CLUSTER_RESULTS)/5_route.odb: $$(LP_$(1)_CLUSTER_RESULTS)/5_1_grt.odb
	$$(LP_$(1)_CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$$(LP_$(1)_CLUSTER_RESULTS)/6_final.def: $$(LP_$(1)_CLUSTER_RESULTS)/5_route.odb $$(call content,flow/scripts/cluster_mesh_rc.tcl)
	$$(LP_$(1)_CLUSTER_ORFS) do-finish

$$(LP_$(1)_CLUSTER_RESULTS)/6_final.gds: $$(LP_$(1)_CLUSTER_RESULTS)/6_final.def $$(LP_$(1)_TILE_RESULTS)/6_final.gds
	$$(LP_$(1)_CLUSTER_ORFS) do-gds

.PHONY: lp-cluster-place-$(1) lp-cluster-grt-$(1) lp-cluster-$(1)
lp-cluster-place-$(1): lp-tile-$(1) $$(LP_$(1)_CLUSTER_RESULTS)/3_place.def
lp-cluster-grt-$(1): lp-cluster-place-$(1) $$(LP_$(1)_CLUSTER_RESULTS)/5_1_grt.odb
lp-cluster-$(1): lp-cluster-grt-$(1) $$(LP_$(1)_CLUSTER_RESULTS)/6_final.def $$(LP_$(1)_CLUSTER_RESULTS)/6_final.gds

endef

$(eval $(call lp_cluster_flow,1500_lp,constraints/vtc_cluster_1500.sdc))
$(eval $(call lp_cluster_flow,lp,constraints/vtc_cluster.sdc))
$(eval $(call lp_cluster_flow,1500_fix,constraints/vtc_cluster_1500.sdc))
$(eval $(call lp_cluster_flow,fix,constraints/vtc_cluster.sdc))
