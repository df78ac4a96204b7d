# Flat timing of the cluster, with each tile's routed netlist and parasitics in place of its Liberty view
#
# Included by the top Makefile after tools/flat.mk, which names the timer.

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-shift-ss flat-timing-shift-ff flat-top flat-timing-selftest

FLAT_WORK := $(BUILD)/flat
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_SDC ?= constraints/vtc_cluster.sdc
FLAT_SHIFT_SDC ?= constraints/vtc_cluster_shift.sdc
FLAT_TILE_STAGES ?= $(BUILD)/vtc_tile/results/asap7/vtc_tile/base
FLAT_CLUSTER_STAGES ?= $(BUILD)/vtc_cluster/results/asap7/vtc_cluster/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_STAGES)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_STAGES)/6_final.spef

# Standard cells of one corner (SS or FF), every threshold voltage
flat_libs = $(foreach vt,R L SL,$(sort $(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*)))

# The routed top once the flow has written its final netlist and parasitics. Until then the
# latest saved stage, with parasitics estimated from the placement. Either is copied first, so
# that the flow can go on writing its own.
FLAT_TOP_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_route
FLAT_TOP_STAGE ?= $(lastword $(foreach stage,$(FLAT_TOP_STAGES),$(if $(wildcard $(FLAT_CLUSTER_STAGES)/$(stage).odb),$(stage))))
ifneq ($(wildcard $(FLAT_CLUSTER_STAGES)/6_final.spef),)
FLAT_TOP_NETLIST ?= $(FLAT_WORK)/top_6_final.v
FLAT_TOP_SPEF ?= $(FLAT_WORK)/top_6_final.spef
FLAT_TOP_PARASITICS := extracted from the routed top
else
FLAT_TOP_NETLIST ?= $(FLAT_WORK)/top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF ?= $(FLAT_WORK)/top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_PARASITICS := estimated at $(FLAT_TOP_STAGE)
endif

# $(1) corner name, $(2) Liberty corner, $(3) result file, then the top's netlist and parasitics
flat_env = FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(2))" FLAT_SDC=$(FLAT_SDC) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(or $(4),$(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(or $(5),$(FLAT_TOP_SPEF)) FLAT_RESULT=$(3)

flat-timing: flat-timing-ss flat-timing-ff flat-timing-shift-ss flat-timing-shift-ff
	$(PYTHON) scripts/flat_timing.py --out $(FLAT_WORK)/flat_summary.txt \
		$(FLAT_WORK)/flat_ss.txt $(FLAT_WORK)/flat_ff.txt \
		$(FLAT_WORK)/flat_shift_ss.txt $(FLAT_WORK)/flat_shift_ff.txt

# Copies of the top's files
.PRECIOUS: $(FLAT_WORK)/top_%.odb $(FLAT_WORK)/top_%.v $(FLAT_WORK)/top_%.spef

define flat_copy
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@
endef

$(FLAT_WORK)/top_%.odb: $(FLAT_CLUSTER_STAGES)/%.odb
	$(flat_copy)

$(FLAT_WORK)/top_6_final.v: $(FLAT_CLUSTER_STAGES)/6_final.v
	$(flat_copy)

$(FLAT_WORK)/top_6_final.spef: $(FLAT_CLUSTER_STAGES)/6_final.spef
	$(flat_copy)

# Top netlist and estimates from an unrouted stage
$(FLAT_WORK)/top_%.v $(FLAT_WORK)/top_%.spef: $(FLAT_WORK)/top_%.odb $(call content,scripts/flat_top.tcl)
	FLAT_LIBS="$(call flat_libs,SS)" FLAT_TOP_DB=$< FLAT_RC=$(FLAT_PLATFORM)/setRC.tcl \
	FLAT_CLOCK_RC=flow/scripts/cluster_clock_wires.tcl \
	FLAT_TOP_NETLIST=$(FLAT_WORK)/top_$*.v FLAT_TOP_SPEF=$(FLAT_WORK)/top_$*.spef \
	$(FLAT_TIMER) scripts/flat_top.tcl > $(FLAT_WORK)/top_$*.log 2>&1 \
		|| { tail -5 $(FLAT_WORK)/top_$*.log; exit 1; }

flat-top: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

# One corner a session
flat-timing-ss flat-timing-ff: flat-timing-%: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@mkdir -p $(FLAT_WORK)
	@echo "flat timing at $*: top parasitics $(FLAT_TOP_PARASITICS), tile $(FLAT_TILE_SPEF)"
	$(call flat_env,$*,$(shell echo $* | tr a-z A-Z),$(FLAT_WORK)/flat_$*.txt) \
		$(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_WORK)/flat_$*.log 2>&1 \
		|| { grep '^FAIL' $(FLAT_WORK)/flat_$*.log | head -40; exit 1; }
	@grep '^FLAT TIMING' $(FLAT_WORK)/flat_$*.log

# Scan shift, with the cluster's shift constraints. The tiles' registers are timed flat, so
# the tile's own shift constraints play no part.
flat-timing-shift-ss flat-timing-shift-ff: flat-timing-shift-%: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@mkdir -p $(FLAT_WORK)
	@echo "flat timing in shift mode at $*: top parasitics $(FLAT_TOP_PARASITICS), tile $(FLAT_TILE_SPEF)"
	$(call flat_env,$*,$(shell echo $* | tr a-z A-Z),$(FLAT_WORK)/flat_shift_$*.txt) \
		FLAT_MODE=shift FLAT_SDC=$(FLAT_SHIFT_SDC) \
		$(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_WORK)/flat_shift_$*.log 2>&1 \
		|| { grep '^FAIL' $(FLAT_WORK)/flat_shift_$*.log | head -40; exit 1; }
	@grep '^FLAT TIMING' $(FLAT_WORK)/flat_shift_$*.log

# Broken inputs that each run must refuse
# $(1) log, $(2) text that the failure prints, $(3) the run
define flat_expect_fail
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then echo "FAIL flat timing passed a broken input ($(1))"; exit 1; fi
	@grep -q '$(2)' $(1) || { echo "FAIL flat timing failed without '$(2)' ($(1))"; exit 1; }
	@echo "pass: $(notdir $(1)) fails as it should: $$(grep -m 1 '$(2)' $(1))"
endef

FLAT_SELFTEST := $(FLAT_WORK)/selftest

flat-timing-selftest: flat-timing-shift-ss $(FLAT_WORK)/top_3_place.v $(FLAT_WORK)/top_3_place.spef
	$(call flat_expect_fail,$(FLAT_SELFTEST)/hold_uncertainty.log,FAIL ff hold hop_data,\
		FLAT_HOLD_UNCERTAINTY=400 $(call flat_env,ff,FF,$(FLAT_SELFTEST)/hold_uncertainty.txt) \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_SELFTEST)/tile_spef.log,loaded drivers without parasitics: u_tile_r1_c3,\
		FLAT_SKIP_SPEF=u_tile_r1_c3 $(call flat_env,ss,SS,$(FLAT_SELFTEST)/tile_spef.txt) \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_SELFTEST)/no_tree.log,no clock tree on clk,\
		$(call flat_env,ss,SS,$(FLAT_SELFTEST)/no_tree.txt,$(FLAT_WORK)/top_3_place.v,$(FLAT_WORK)/top_3_place.spef) \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	@cat $(FLAT_SDC) > $(FLAT_SELFTEST)/false_credit.sdc
	@echo 'set_false_path -through [get_pins {u_tile_r0_c0/w_credit[0]}]' >> $(FLAT_SELFTEST)/false_credit.sdc
	$(call flat_expect_fail,$(FLAT_SELFTEST)/false_credit.log,hop_credit r0.0:buffer>c0 has no timed path,\
		$(call flat_env,ss,SS,$(FLAT_SELFTEST)/false_credit.txt) FLAT_SDC=$(FLAT_SELFTEST)/false_credit.sdc \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_SELFTEST)/missing.log,FAIL missing,\
		$(call flat_env,ss,SS,$(FLAT_SELFTEST)/missing.txt,,$(FLAT_SELFTEST)/absent.spef) \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_SELFTEST)/shift_hold_uncertainty.log,FAIL shift_ff hold scan_hop,\
		FLAT_HOLD_UNCERTAINTY=400 $(call flat_env,ff,FF,$(FLAT_SELFTEST)/shift_hold_uncertainty.txt) \
		FLAT_MODE=shift FLAT_SDC=$(FLAT_SHIFT_SDC) $(FLAT_TIMER) scripts/flat_timing.tcl)
	@echo "source $(abspath $(FLAT_SHIFT_SDC))" > $(FLAT_SELFTEST)/false_scan.sdc
	@echo 'set_false_path -through [get_pins {u_tile_r0_c1/scan_in[0]}]' >> $(FLAT_SELFTEST)/false_scan.sdc
	$(call flat_expect_fail,$(FLAT_SELFTEST)/false_scan.log,scan_hop r0.0:c0>c1 has no timed path,\
		$(call flat_env,ss,SS,$(FLAT_SELFTEST)/false_scan.txt) \
		FLAT_MODE=shift FLAT_SDC=$(FLAT_SELFTEST)/false_scan.sdc $(FLAT_TIMER) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_SELFTEST)/shift_mode.log,in shift mode: wrong constraints,\
		$(call flat_env,ss,SS,$(FLAT_SELFTEST)/shift_mode.txt) FLAT_MODE=shift \
		$(FLAT_TIMER) scripts/flat_timing.tcl)
	@grep -v 'scan_hop r1.3:c4>c5' $(FLAT_WORK)/flat_shift_ss.txt > $(FLAT_SELFTEST)/shift_missing.txt
	$(call flat_expect_fail,$(FLAT_SELFTEST)/shift_summary.log,shift_ss setup scan_hop r1.3:c4>c5 missing,\
		$(PYTHON) scripts/flat_timing.py --out $(FLAT_SELFTEST)/shift_summary.txt $(FLAT_SELFTEST)/shift_missing.txt)
	@printf '%s\n' '# corner check group name slack_ps startpoint endpoint' \
		'ff hold hop_data r0.0:buffer>c0 none - -' > $(FLAT_SELFTEST)/empty_group.txt
	$(call flat_expect_fail,$(FLAT_SELFTEST)/summary.log,has no timed path,\
		$(PYTHON) scripts/flat_timing.py --out $(FLAT_SELFTEST)/summary.txt $(FLAT_SELFTEST)/empty_group.txt)
