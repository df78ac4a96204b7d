# Own checks of the release 1.5 and 1.8 layouts
#
# Every target here only reads the layouts, so no layout file is a
# prerequisite and none of them starts a flow. A missing file fails the check.

# Clock arrival at the cluster's stream port registers, one corner a session
LP_ARRIVAL_LIBS_ss = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
LP_ARRIVAL_LIBS_ff = $(foreach vt,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2*)))
LP_ARRIVAL_VIEW_ss = slow
LP_ARRIVAL_VIEW_ff = fast
LP_ARRIVAL_LIMIT_PS = 10

# $(1) cluster results, $(2) tile results, $(3) corner, $(4) SDC, $(5) label, $(6) result file
lp_arrival_env = ARRIVAL_CORNER=$(3) ARRIVAL_LABEL="$(5)" ARRIVAL_LIBS="$(LP_ARRIVAL_LIBS_$(3))" \
	ARRIVAL_BLOCK_LIB=$(2)/vtc_tile_$(LP_ARRIVAL_VIEW_$(3)).lib ARRIVAL_DB=$(1)/6_final.odb \
	ARRIVAL_SPEF=$(1)/6_final.spef ARRIVAL_SDC=$(4) ARRIVAL_OUT=$(6)

lp_arrival = rm -f $(6); $(lp_arrival_env) $(PNR) scripts/port_arrival.tcl > $(basename $(6)).log 2>&1 \
		|| { grep -E '^(FAIL|\[ERROR)' $(basename $(6)).log || tail -3 $(basename $(6)).log; exit 1; }; \
	grep ' port registers ' $(basename $(6)).log

# The layouts that each variant's counts and arrivals are held against: release 1.4 of the grade
# for 1.5, and 1.5 for 1.8
LP_REF_TILE_lp = $(METAL_metal_TILE_RESULTS)
LP_REF_CLUSTER_lp = $(METAL_metal_CLUSTER_RESULTS)
LP_REF_TILE_1500_lp = $(METAL_1500_metal_TILE_RESULTS)
LP_REF_CLUSTER_1500_lp = $(METAL_1500_metal_CLUSTER_RESULTS)
LP_REF_TILE_fix = $(LP_lp_TILE_RESULTS)
LP_REF_CLUSTER_fix = $(LP_lp_CLUSTER_RESULTS)
LP_REF_TILE_1500_fix = $(LP_1500_lp_TILE_RESULTS)
LP_REF_CLUSTER_1500_fix = $(LP_1500_lp_CLUSTER_RESULTS)
LP_RELEASE_lp = 1.5
LP_RELEASE_1500_lp = 1.5
LP_RELEASE_fix = 1.8
LP_RELEASE_1500_fix = 1.8
LP_REF_RELEASE_lp = 1.4
LP_REF_RELEASE_1500_lp = 1.4
LP_REF_RELEASE_fix = 1.5
LP_REF_RELEASE_1500_fix = 1.5

# $(call lp_checks,VARIANT,REFERENCE_VARIANT,PERIOD_PS,TILE_FUNC_SDC,CLUSTER_SDC,CLUSTER_SHIFT_SDC)
define lp_checks

LP_$(1)_CHECKS = CHECKS_WORK=$$(BUILD)/checks_$(1) \
	CHECKS_TILE_STAGES=$$(LP_$(1)_TILE_RESULTS) CHECKS_CLUSTER_STAGES=$$(LP_$(1)_CLUSTER_RESULTS) \
	CHECKS_TILE_DB=$$(LP_$(1)_TILE_RESULTS)/6_final.odb CHECKS_CLUSTER_DB=$$(LP_$(1)_CLUSTER_RESULTS)/6_final.odb \
	CHECKS_TILE_SYNTH=$$(LP_$(1)_TILE_RESULTS)/1_2_yosys.v CHECKS_CLUSTER_SYNTH=$$(LP_$(1)_CLUSTER_RESULTS)/1_2_yosys.v \
	CHECKS_TILE_LIB_slow=$$(LP_$(1)_TILE_RESULTS)/vtc_tile_slow.lib \
	CHECKS_TILE_LIB_fast=$$(LP_$(1)_TILE_RESULTS)/vtc_tile_fast.lib \
	CHECKS_RTL="$$(addprefix $$(LP_TREE_$(1))/,$$(sort $$(wildcard rtl/*.sv)))" \
	CHECKS_TILE_RESET="--top vtc_tile --header $$(LP_TREE_$(1))/rtl/vtc_tile.sv --clock clk=$(3) --reset rst_n=clk:2 \
		--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
		--read 0x10,0x11,0x12,0x13,0x14,0x15,0x16" \
	CHECKS_CLUSTER_RESET="--top vtc_cluster --header $$(LP_TREE_$(1))/rtl/vtc_cluster.sv --clock clk=$(3) \
		--clock ring_clk=10000 --reset rst_n=clk:57 --reset ring_rst_n=ring_clk:4 \
		--watch sin_credit,sout_valid,sout_last --watch ring_out_valid@ring_clk --cycles 600" \
	CHECKS_TILE_SDC_func=$(4) \
	CHECKS_CLUSTER_SDC_func=$(5) CHECKS_CLUSTER_SDC_shift=$(6) \
	FLAT_TILE_STAGES=$$(LP_$(1)_TILE_RESULTS) FLAT_CLUSTER_STAGES=$$(LP_$(1)_CLUSTER_RESULTS) \
	FLAT_SDC=$(5) FLAT_SHIFT_SDC=$(6) FLAT_WORK=$$(BUILD)/flat_$(1)
LP_$(1)_ARRIVALS = $$(BUILD)/checks_$(1)/port_arrival

.PHONY: lp-checks-$(1) lp-own-checks-$(1) lp-check-floorplan-$(1) lp-check-groups-$(1) \
	lp-check-slvt-count-$(1) lp-check-port-arrival-$(1)

# Every check runs, and the target fails at the end if any one failed
lp-checks-$(1):
	$$(MAKE) --no-print-directory --keep-going lp-own-checks-$(1) lp-check-floorplan-$(1) lp-check-groups-$(1) \
		lp-check-slvt-count-$(1) lp-check-port-arrival-$(1)

# Scan flush, reset from X, SLVT share, skew, port registers and flat timing
lp-own-checks-$(1):
	@$$(call checks_need,$$(LP_TREE_$(1))/.applied,RTL copy)
	$$(MAKE) --no-print-directory checks check-ports-cluster flat-timing $$(LP_$(1)_CHECKS)

# The placed tile's DEF is written apart from its database, so it must not be the older
lp-check-floorplan-$(1):
	@$$(call checks_need,$$(TILE_WORK)/placed_$(1).def,placed tile)
	@$$(call checks_need,$$(LP_$(1)_TILE_RESULTS)/3_place.odb,placed tile database)
	@$$(call checks_need,$$(LP_$(1)_TILE_RESULTS)/vtc_tile.lef,tile abstract)
	@$$(call checks_need,$$(LP_$(1)_CLUSTER_RESULTS)/3_place.def,placed cluster)
	@test ! $$(TILE_WORK)/placed_$(1).def -ot $$(LP_$(1)_TILE_RESULTS)/3_place.odb \
		|| { echo "FAIL $$(TILE_WORK)/placed_$(1).def is older than the placed database"; exit 1; }
	$$(PYTHON) scripts/check_floorplan.py tile $$(TILE_WORK)/placed_$(1).def $$(FLOORPLAN_LEFS) \
		--config flow/vtc_tile/config.mk
	$$(PYTHON) scripts/check_floorplan.py cluster $$(LP_$(1)_CLUSTER_RESULTS)/3_place.def $$(FLOORPLAN_LEFS) \
		--lef $$(LP_$(1)_TILE_RESULTS)/vtc_tile.lef --config flow/vtc_cluster/config.mk

# The groups of the next mix on the placed and the routed layouts of both levels
lp-check-groups-$(1):
	$$(MAKE) --no-print-directory check-spares-tile check-spares-cluster SPARES_VARIANT=$(1) SPARES_MIX=next

# SLVT cells of each level, no more than in the reference release of the
# grade. The cluster counts its own cells, not the tiles'.
lp-check-slvt-count-$(1):
	@failed=0; \
	$$(PYTHON) scripts/check_slvt_count.py $$(LP_$(1)_TILE_RESULTS)/6_final.def \
		--reference $$(LP_REF_TILE_$(1))/6_final.def --label "$$(LP_RELEASE_$(1)) tile" --reference-label "$$(LP_REF_RELEASE_$(1)) tile" \
		|| failed=1; \
	$$(PYTHON) scripts/check_slvt_count.py $$(LP_$(1)_CLUSTER_RESULTS)/6_final.def --block vtc_tile \
		--reference $$(LP_REF_CLUSTER_$(1))/6_final.def --label "$$(LP_RELEASE_$(1)) cluster" --reference-label "$$(LP_REF_RELEASE_$(1)) cluster" \
		|| failed=1; \
	exit $$$$failed

# Mean clock arrival at the stream port registers, within 10 ps of the
# reference release of the grade at SS and at FF
lp-check-port-arrival-$(1):
	@mkdir -p $$(LP_$(1)_ARRIVALS)
	@$$(call lp_arrival,$$(LP_REF_CLUSTER_$(1)),$$(LP_REF_TILE_$(1)),ss,$(5),$$(LP_REF_RELEASE_$(1)) $(2),$$(LP_$(1)_ARRIVALS)/$(2)_ss.txt)
	@$$(call lp_arrival,$$(LP_REF_CLUSTER_$(1)),$$(LP_REF_TILE_$(1)),ff,$(5),$$(LP_REF_RELEASE_$(1)) $(2),$$(LP_$(1)_ARRIVALS)/$(2)_ff.txt)
	@$$(call lp_arrival,$$(LP_$(1)_CLUSTER_RESULTS),$$(LP_$(1)_TILE_RESULTS),ss,$(5),$$(LP_RELEASE_$(1)) $(1),$$(LP_$(1)_ARRIVALS)/$(1)_ss.txt)
	@$$(call lp_arrival,$$(LP_$(1)_CLUSTER_RESULTS),$$(LP_$(1)_TILE_RESULTS),ff,$(5),$$(LP_RELEASE_$(1)) $(1),$$(LP_$(1)_ARRIVALS)/$(1)_ff.txt)
	$$(PYTHON) scripts/check_port_arrival.py --limit $$(LP_ARRIVAL_LIMIT_PS) \
		--reference-label "$$(LP_REF_RELEASE_$(1)) $(2)" --label "$$(LP_RELEASE_$(1)) $(1)" \
		--pair ss $$(LP_$(1)_ARRIVALS)/$(2)_ss.txt $$(LP_$(1)_ARRIVALS)/$(1)_ss.txt \
		--pair ff $$(LP_$(1)_ARRIVALS)/$(2)_ff.txt $$(LP_$(1)_ARRIVALS)/$(1)_ff.txt

endef

$(eval $(call lp_checks,lp,metal,709,constraints/vtc_tile_func.sdc,constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc))
$(eval $(call lp_checks,1500_lp,1500_metal,666,constraints/vtc_tile_1500_func.sdc,constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc))
$(eval $(call lp_checks,fix,lp,709,constraints/vtc_tile_func.sdc,constraints/vtc_cluster.sdc,constraints/vtc_cluster_shift.sdc))
$(eval $(call lp_checks,1500_fix,1500_lp,666,constraints/vtc_tile_1500_func.sdc,constraints/vtc_cluster_1500.sdc,constraints/vtc_cluster_1500_shift.sdc))

# The SLVT case must fail against a copy with one SLVT cell fewer. A tile
# instance must stop the count unless it is named as a block, and a missing
# reference must fail.
LP_SLVT_CASES = $(CHECKS_WORK)/selftest/slvt_count
LP_SLVT_COUNT = $(PYTHON) scripts/check_slvt_count.py

.PHONY: lp-check-slvt-count-selftest
lp-check-slvt-count-selftest:
	@mkdir -p $(LP_SLVT_CASES)
	sed '0,/_ASAP7_75t_SL /s//_ASAP7_75t_L /' tests/cases/slvt_over.def > $(LP_SLVT_CASES)/one_fewer.def
	sed 's/^END COMPONENTS/    - u_block vtc_tile + PLACED ( 0 2160 ) N ;\nEND COMPONENTS/' tests/cases/slvt_over.def \
		> $(LP_SLVT_CASES)/with_block.def
	$(LP_SLVT_COUNT) $(LP_SLVT_CASES)/with_block.def --block vtc_tile --reference tests/cases/slvt_over.def
	$(call checks_expect_fail,$(LP_SLVT_CASES)/one_more.log,1 more than reference,\
		$(LP_SLVT_COUNT) tests/cases/slvt_over.def --reference $(LP_SLVT_CASES)/one_fewer.def)
	$(call checks_expect_fail,$(LP_SLVT_CASES)/unnamed_block.log,threshold flavour of vtc_tile,\
		$(LP_SLVT_COUNT) $(LP_SLVT_CASES)/with_block.def --reference tests/cases/slvt_over.def)
	$(call checks_expect_fail,$(LP_SLVT_CASES)/missing.log,FAIL missing,\
		$(LP_SLVT_COUNT) tests/cases/slvt_over.def --reference $(LP_SLVT_CASES)/absent.def)

checks-selftest: lp-check-slvt-count-selftest

# The 1.50 GHz cluster of release 1.5, which CI builds, against itself must
# pass, and against itself with the clock's source 11 ps later must fail at
# both corners. A missing parasitics file stops the measurement.
LP_ARRIVAL_CASES = $(BUILD)/checks_1500_lp/port_arrival/selftest

# $(1) corner, $(2) SDC, $(3) name of the case
lp_arrival_case = $(call lp_arrival,$(LP_1500_lp_CLUSTER_RESULTS),$(LP_1500_lp_TILE_RESULTS),$(1),$(2),1.5 1500_lp $(3),$(LP_ARRIVAL_CASES)/$(3)_$(1).txt)

.PHONY: lp-check-port-arrival-selftest
lp-check-port-arrival-selftest:
	@mkdir -p $(LP_ARRIVAL_CASES)
	{ echo "source $(abspath constraints/vtc_cluster_1500.sdc)"; echo 'set_clock_latency -source 11 [get_clocks clk]'; } \
		> $(LP_ARRIVAL_CASES)/late_clock.sdc
	@$(call lp_arrival_case,ss,constraints/vtc_cluster_1500.sdc,base)
	@$(call lp_arrival_case,ff,constraints/vtc_cluster_1500.sdc,base)
	@$(call lp_arrival_case,ss,$(LP_ARRIVAL_CASES)/late_clock.sdc,late)
	@$(call lp_arrival_case,ff,$(LP_ARRIVAL_CASES)/late_clock.sdc,late)
	$(PYTHON) scripts/check_port_arrival.py --pair ss $(LP_ARRIVAL_CASES)/base_ss.txt $(LP_ARRIVAL_CASES)/base_ss.txt \
		--pair ff $(LP_ARRIVAL_CASES)/base_ff.txt $(LP_ARRIVAL_CASES)/base_ff.txt
	$(call checks_expect_fail,$(LP_ARRIVAL_CASES)/compare_late_ss.log,FAIL ss: the mean moved by +11.0 ps,\
		$(PYTHON) scripts/check_port_arrival.py --pair ss $(LP_ARRIVAL_CASES)/base_ss.txt $(LP_ARRIVAL_CASES)/late_ss.txt)
	$(call checks_expect_fail,$(LP_ARRIVAL_CASES)/compare_late_ff.log,FAIL ff: the mean moved by +11.0 ps,\
		$(PYTHON) scripts/check_port_arrival.py --pair ff $(LP_ARRIVAL_CASES)/base_ff.txt $(LP_ARRIVAL_CASES)/late_ff.txt)
	$(call checks_expect_fail,$(LP_ARRIVAL_CASES)/no_spef.log,FAIL missing $(LP_ARRIVAL_CASES)/absent.spef,\
		$(call lp_arrival_env,$(LP_1500_lp_CLUSTER_RESULTS),$(LP_1500_lp_TILE_RESULTS),ss,constraints/vtc_cluster_1500.sdc,1.5 1500_lp,$(LP_ARRIVAL_CASES)/no_spef.txt) \
		ARRIVAL_SPEF=$(LP_ARRIVAL_CASES)/absent.spef $(PNR) scripts/port_arrival.tcl)
