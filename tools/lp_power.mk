# Records of the ports on the bench workload for the 1.5 layouts, from the
# 1.5 RTL and the 1.4 bench and cases, and for the 1.6 layouts from the 1.6
# RTL. Poppy writes the VCD. gatesyn reads it with read_activity
# (tools/synth.tcl, tools/cluster_synth.tcl), and laypnr with set_power_test
# in tools/power_test.tcl, which flow/lp.mk hooks into each step that places,
# sizes or builds the tree.

LP_BENCH_INPUTS = $(wildcard tb/*.sv tb/cells/*.v model/*.py)
LP_TILE_SIM_FILES = tb/cells/ICGx1_ASAP7_75t_L.v $(LP_TILE_RTL) $(METAL_SRC)/tb/vtc_tile_tb.sv

$(LP_POWER_DIR)/tile_%_workload.vcd: $(call content,$(LP_SOURCE_INPUTS) $(LP_BENCH_INPUTS)) | $(LP_SRC)/.applied
	mkdir -p $(@D)
	printf '%s\n' $(LP_TILE_SIM_FILES) > $(@D)/tile_$*.f
	poppy sim -f $(@D)/tile_$*.f --top vtc_tile_tb --timescale 1ns/1ps --threads 4 --seed 1 \
		+test=workload +period_ns=$(LP_PERIOD_$*) -vcd $@.part > $(@D)/tile_$*_workload.log 2>&1 \
		|| (tail -5 $(@D)/tile_$*_workload.log; exit 1)
	tail -n 1 $(@D)/tile_$*_workload.log | grep -qx 'BENCH PASS'
	mv $@.part $@

LP_CLUSTER_SIM_FILES = tb/cells/ICGx1_ASAP7_75t_L.v $(LP_TILE_RTL) \
	$(filter-out $(LP_TILE_RTL),$(patsubst $(ROOT)/%,%,$(LP_CLUSTER_RTL))) \
	$(addprefix $(METAL_SRC)/tb/,vtc_cluster_ring_master.sv vtc_cluster_stream_source.sv vtc_cluster_stream_sink.sv \
		vtc_cluster_tb.sv)

$(LP_POWER_DIR)/cluster_%_workload.vcd: $(call content,$(LP_SOURCE_INPUTS) $(LP_BENCH_INPUTS)) | $(LP_SRC)/.applied
	mkdir -p $(@D)
	printf '%s\n' $(LP_CLUSTER_SIM_FILES) > $(@D)/cluster_$*.f
	poppy sim -f $(@D)/cluster_$*.f --top vtc_cluster_tb --timescale 1ns/1ps --threads 4 --seed 1 \
		+test=workload +period_ns=$(LP_PERIOD_$*) -vcd $@.part > $(@D)/cluster_$*_workload.log 2>&1 \
		|| (tail -5 $(@D)/cluster_$*_workload.log; exit 1)
	tail -n 1 $(@D)/cluster_$*_workload.log | grep -qx 'BENCH PASS'
	mv $@.part $@

# The same records for the 1.8 layouts, from the 1.8 RTL. The tile's comes
# from the 1.8 tile bench, whose west sender closes its links as the 1.8 rules
# ask; the cluster's from the 1.4 cluster bench.
FIX_TILE_RTL = $(addprefix $(FIX_SRC)/,$(TILE_RTL))
FIX_TILE_SIM_FILES = tb/cells/ICGx1_ASAP7_75t_L.v $(FIX_TILE_RTL) $(FIX_SRC)/tb/vtc_tile_tb.sv
FIX_CLUSTER_SIM_FILES = tb/cells/ICGx1_ASAP7_75t_L.v $(FIX_TILE_RTL) \
	$(filter-out $(FIX_TILE_RTL),$(patsubst $(ROOT)/rtl/%,$(FIX_SRC)/rtl/%,$(CLUSTER_RTL))) \
	$(addprefix $(METAL_SRC)/tb/,vtc_cluster_ring_master.sv vtc_cluster_stream_source.sv vtc_cluster_stream_sink.sv \
		vtc_cluster_tb.sv)
FIX_TILE_VCDS = $(LP_POWER_DIR)/tile_fix_workload.vcd $(LP_POWER_DIR)/tile_1500_fix_workload.vcd
FIX_CLUSTER_VCDS = $(LP_POWER_DIR)/cluster_fix_workload.vcd $(LP_POWER_DIR)/cluster_1500_fix_workload.vcd

$(FIX_TILE_VCDS): $(LP_POWER_DIR)/tile_%_workload.vcd: \
		$(call content,$(LP_INPUTS_fix) eco/fix/tb_tile.patch $(LP_BENCH_INPUTS)) | $(FIX_SRC)/.applied
	mkdir -p $(@D)
	printf '%s\n' $(FIX_TILE_SIM_FILES) > $(@D)/tile_$*.f
	poppy sim -f $(@D)/tile_$*.f --top vtc_tile_tb --timescale 1ns/1ps --threads 4 --seed 1 \
		+test=workload +period_ns=$(LP_PERIOD_$*) -vcd $@.part > $(@D)/tile_$*_workload.log 2>&1 \
		|| (tail -5 $(@D)/tile_$*_workload.log; exit 1)
	tail -n 1 $(@D)/tile_$*_workload.log | grep -qx 'BENCH PASS'
	mv $@.part $@

$(FIX_CLUSTER_VCDS): $(LP_POWER_DIR)/cluster_%_workload.vcd: \
		$(call content,$(LP_INPUTS_fix) $(LP_BENCH_INPUTS)) | $(FIX_SRC)/.applied
	mkdir -p $(@D)
	printf '%s\n' $(FIX_CLUSTER_SIM_FILES) > $(@D)/cluster_$*.f
	poppy sim -f $(@D)/cluster_$*.f --top vtc_cluster_tb --timescale 1ns/1ps --threads 4 --seed 1 \
		+test=workload +period_ns=$(LP_PERIOD_$*) -vcd $@.part > $(@D)/cluster_$*_workload.log 2>&1 \
		|| (tail -5 $(@D)/cluster_$*_workload.log; exit 1)
	tail -n 1 $(@D)/cluster_$*_workload.log | grep -qx 'BENCH PASS'
	mv $@.part $@

# Power of a saved stage on the workload, to judge a change before routing
LP_TT_LIBS = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*)))

lp-tile-power-%:
	LIB_FILES="$(LP_TT_LIBS)" DESIGN_DB=$(TILE_WORK)/results/asap7/vtc_tile/$(LP_VARIANT)/$*.odb \
	SDC_IN=$(LP_FUNC_SDC_$(LP_VARIANT)) PLATFORM_DIR=$(PLATFORM_DIR) \
	POWER_TEST_VCD=$(LP_POWER_DIR)/tile_$(LP_VARIANT)_workload.vcd POWER_TEST_SCOPE=vtc_tile_tb/dut \
	$(PNR) tools/power_profile.tcl > $(TILE_WORK)/logs/asap7/vtc_tile/$(LP_VARIANT)/power_$*.log 2>&1 \
		|| (tail -5 $(TILE_WORK)/logs/asap7/vtc_tile/$(LP_VARIANT)/power_$*.log; exit 1)
	grep -E '^(report_power|Energy|Sequential|Combinational|Clock) ' $(TILE_WORK)/logs/asap7/vtc_tile/$(LP_VARIANT)/power_$*.log
