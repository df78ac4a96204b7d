# The project's own checks beside sign-off: scan chains, reset from X, SLVT share and clock skew
#
# Included by the top Makefile after tools/checks.mk, which names the simulator
# and the layout program.

.PHONY: checks checks-selftest check-netlist-tile check-netlist-cluster \
	check-scan check-scan-tile check-scan-cluster check-scan-selftest \
	check-reset-x check-reset-x-rtl check-reset-x-tile check-reset-x-cluster check-reset-x-selftest \
	check-slvt check-slvt-tile check-slvt-cluster check-slvt-selftest \
	check-skew check-skew-tile check-skew-cluster check-skew-selftest \
	check-ports-cluster check-ports-selftest

CHECKS_WORK := $(BUILD)/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_MODELS := $(CHECKS_WORK)/models
CHECKS_RTL := $(sort $(wildcard rtl/*.sv))

# Each level's latest saved layout stage
CHECKS_STAGES := 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
CHECKS_TILE_STAGES ?= $(BUILD)/vtc_tile/results/asap7/vtc_tile/base
CHECKS_CLUSTER_STAGES ?= $(BUILD)/vtc_cluster/results/asap7/vtc_cluster/base
CHECKS_TILE_DB ?= $(lastword $(wildcard $(addprefix $(CHECKS_TILE_STAGES)/,$(CHECKS_STAGES))))
CHECKS_CLUSTER_DB ?= $(lastword $(wildcard $(addprefix $(CHECKS_CLUSTER_STAGES)/,$(CHECKS_STAGES))))
CHECKS_TILE_SYNTH ?= $(CHECKS_TILE_STAGES)/1_2_yosys.v
CHECKS_CLUSTER_SYNTH ?= $(CHECKS_CLUSTER_STAGES)/1_2_yosys.v
CHECKS_TILE_NETLIST := $(CHECKS_WORK)/netlists/vtc_tile.v
CHECKS_CLUSTER_NETLIST := $(CHECKS_WORK)/netlists/vtc_cluster.v

checks: check-scan check-reset-x check-slvt check-skew

checks-selftest: check-scan-selftest check-reset-x-selftest check-slvt-selftest check-skew-selftest

# $(1) file that must exist, $(2) what it is
checks_need = test -n "$(1)" && test -f "$(1)" || { echo "FAIL no $(2) ($(1))"; exit 1; }

# $(1) log, $(2) text that the failure prints, $(3) the check on a broken input
define checks_expect_fail
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then echo "FAIL the check passed a broken input ($(1))"; exit 1; fi
	@grep -q '$(2)' $(1) || { echo "FAIL the check failed without '$(2)' ($(1))"; exit 1; }
	@echo "pass: $(notdir $(1)) fails as it should: $$(grep -m 1 '$(2)' $(1))"
endef

# Netlists of the latest layouts, written afresh on every run
check-netlist-tile:
	@$(call checks_need,$(CHECKS_TILE_DB),tile layout)
	@mkdir -p $(dir $(CHECKS_TILE_NETLIST))
	DESIGN_DB=$(CHECKS_TILE_DB) NETLIST_OUT=$(CHECKS_TILE_NETLIST) $(CHECKS_LAYOUT) scripts/check_scan_netlist.tcl \
		> $(CHECKS_TILE_NETLIST).log 2>&1 || { tail -5 $(CHECKS_TILE_NETLIST).log; exit 1; }

check-netlist-cluster:
	@$(call checks_need,$(CHECKS_CLUSTER_DB),cluster layout)
	@mkdir -p $(dir $(CHECKS_CLUSTER_NETLIST))
	DESIGN_DB=$(CHECKS_CLUSTER_DB) NETLIST_OUT=$(CHECKS_CLUSTER_NETLIST) $(CHECKS_LAYOUT) scripts/check_scan_netlist.tcl \
		> $(CHECKS_CLUSTER_NETLIST).log 2>&1 || { tail -5 $(CHECKS_CLUSTER_NETLIST).log; exit 1; }

# Simulation copies of the kit's cell models
$(CHECKS_MODELS)/.written: $(call content,scripts/check_scan.py)
	$(PYTHON) scripts/check_scan.py models --kit $(CHECKS_PLATFORM)/verilog/stdcell --out $(@D)
	touch $@

# Scan chains
CHECKS_SCAN = $(PYTHON) scripts/check_scan.py run --models $(CHECKS_MODELS) --simulate '$(CHECKS_SIMULATE)'

check-scan: check-scan-tile check-scan-cluster

check-scan-tile: $(CHECKS_MODELS)/.written check-netlist-tile
	$(CHECKS_SCAN) --netlist $(CHECKS_TILE_NETLIST) --top vtc_tile --chains 4 --clock clk \
		--work $(CHECKS_WORK)/scan_tile

# The tile's own netlist stands in for each hardened tile.
check-scan-cluster: $(CHECKS_MODELS)/.written check-netlist-tile check-netlist-cluster
	$(CHECKS_SCAN) --netlist $(CHECKS_CLUSTER_NETLIST) --netlist $(CHECKS_TILE_NETLIST) --top vtc_cluster \
		--block vtc_tile --chains 10 --clock clk --clock ring_clk --work $(CHECKS_WORK)/scan_cluster

check-scan-selftest: $(CHECKS_MODELS)/.written
	$(CHECKS_SCAN) --netlist tests/cases/scan_good.v --top scan_pair --chains 2 --clock clk \
		--work $(CHECKS_WORK)/selftest/scan_good
	$(call checks_expect_fail,$(CHECKS_WORK)/selftest/scan_cut.log,the chain reaches nothing,\
		$(CHECKS_SCAN) --netlist tests/cases/scan_cut.v --top scan_pair --chains 2 --clock clk \
		--work $(CHECKS_WORK)/selftest/scan_cut)
	$(call checks_expect_fail,$(CHECKS_WORK)/selftest/scan_gate_off.log,chain 1: FAIL,\
		$(CHECKS_SCAN) --netlist tests/cases/scan_gate_off.v --top scan_pair --chains 2 --clock clk \
		--work $(CHECKS_WORK)/selftest/scan_gate_off)

# Reset from an all-X start, with the minimum reset lengths
CHECKS_RESET = $(PYTHON) scripts/check_reset_x.py --models $(CHECKS_MODELS) --simulate '$(CHECKS_SIMULATE)'

# The control outputs alone would miss a descriptor that kept X through reset
# while the tile is idle, so the tile's registers with a reset value are read
# back after the idle cycles.
CHECKS_TILE_RESET = --top vtc_tile --header rtl/vtc_tile.sv --clock clk=709 --reset rst_n=clk:2 \
	--watch w_credit,e_valid,e_last,cfg_rvalid,ctl_stopped,ctl_swap,ctl_error \
	--read 0x10,0x11,0x12,0x13,0x14,0x15

CHECKS_CLUSTER_RESET = --top vtc_cluster --header rtl/vtc_cluster.sv --clock clk=709 --clock ring_clk=10000 \
	--reset rst_n=clk:57 --reset ring_rst_n=ring_clk:4 --watch sin_credit,sout_valid,sout_last \
	--watch ring_out_valid@ring_clk --cycles 600

check-reset-x: check-reset-x-rtl check-reset-x-tile check-reset-x-cluster

check-reset-x-rtl: $(CHECKS_MODELS)/.written
	$(CHECKS_RESET) $(CHECKS_TILE_RESET) $(addprefix --source ,$(CHECKS_RTL)) --label "tile RTL" \
		--work $(CHECKS_WORK)/reset_x/tile_rtl
	$(CHECKS_RESET) $(CHECKS_CLUSTER_RESET) $(addprefix --source ,$(CHECKS_RTL)) --label "cluster RTL" \
		--work $(CHECKS_WORK)/reset_x/cluster_rtl

check-reset-x-tile: $(CHECKS_MODELS)/.written check-netlist-tile
	@$(call checks_need,$(CHECKS_TILE_SYNTH),tile synthesis netlist)
	$(CHECKS_RESET) $(CHECKS_TILE_RESET) --source $(CHECKS_TILE_SYNTH) --label "tile synthesis netlist" \
		--work $(CHECKS_WORK)/reset_x/tile_synth
	$(CHECKS_RESET) $(CHECKS_TILE_RESET) --source $(CHECKS_TILE_NETLIST) --label "tile layout netlist" \
		--work $(CHECKS_WORK)/reset_x/tile_layout

check-reset-x-cluster: $(CHECKS_MODELS)/.written check-netlist-tile check-netlist-cluster
	@$(call checks_need,$(CHECKS_CLUSTER_SYNTH),cluster synthesis netlist)
	$(CHECKS_RESET) $(CHECKS_CLUSTER_RESET) --source $(CHECKS_CLUSTER_SYNTH) --source $(CHECKS_TILE_NETLIST) \
		--label "cluster synthesis netlist" --work $(CHECKS_WORK)/reset_x/cluster_synth
	$(CHECKS_RESET) $(CHECKS_CLUSTER_RESET) --source $(CHECKS_CLUSTER_NETLIST) --source $(CHECKS_TILE_NETLIST) \
		--label "cluster layout netlist" --work $(CHECKS_WORK)/reset_x/cluster_layout

check-reset-x-selftest: $(CHECKS_MODELS)/.written
	$(CHECKS_RESET) --top reset_gate_fixed --header tests/cases/reset_gate_fixed.sv --source rtl/vtc_clock_gate.sv \
		--source tests/cases/reset_gate_fixed.sv --clock clk=709 --reset rst_n=clk:2 --watch mode --cycles 50 \
		--work $(CHECKS_WORK)/selftest/reset_gate_fixed
	$(call checks_expect_fail,$(CHECKS_WORK)/selftest/reset_gate_broken.log,UNKNOWN mode,\
		$(CHECKS_RESET) --top reset_gate_broken --header tests/cases/reset_gate_broken.sv \
		--source rtl/vtc_clock_gate.sv --source tests/cases/reset_gate_broken.sv --clock clk=709 \
		--reset rst_n=clk:2 --watch mode --cycles 50 --work $(CHECKS_WORK)/selftest/reset_gate_broken)

# SLVT share of the cells, the tiles' own included at the cluster
check-slvt: check-slvt-tile check-slvt-cluster

check-slvt-tile: check-netlist-tile
	$(PYTHON) scripts/check_slvt.py $(CHECKS_TILE_NETLIST) --top vtc_tile

check-slvt-cluster: check-netlist-tile check-netlist-cluster
	$(PYTHON) scripts/check_slvt.py $(CHECKS_CLUSTER_NETLIST) --top vtc_cluster \
		--block vtc_tile=$(CHECKS_TILE_NETLIST)

check-slvt-selftest:
	$(call checks_expect_fail,$(CHECKS_WORK)/selftest/slvt_over.log,SLVT CHECK FAIL,\
		$(PYTHON) scripts/check_slvt.py tests/cases/slvt_over.def)

# Clock skew in each mode at each corner
CHECKS_LIBS_slow = $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*LVT_SS_nldm_2*))
CHECKS_LIBS_fast = $(sort $(wildcard $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_*_*LVT_FF_nldm_2*))
CHECKS_TILE_LIB_slow ?= $(TILE_LIB_SLOW)
CHECKS_TILE_LIB_fast ?= $(TILE_LIB_FAST)
CHECKS_TILE_SDC_func = constraints/vtc_tile_func.sdc
CHECKS_TILE_SDC_shift = constraints/vtc_tile_shift.sdc
CHECKS_CLUSTER_SDC_func = constraints/vtc_cluster.sdc
CHECKS_CLUSTER_SDC_shift = constraints/vtc_cluster_shift.sdc
CHECKS_TILE_ARRIVALS := $(CHECKS_WORK)/skew/vtc_tile_arrivals.txt
CHECKS_NEIGHBOURS := $(foreach row,0 1,$(foreach pair,0:1 1:2 2:3 3:4 4:5,\
	u_tile_r$(row)_c$(word 1,$(subst :, ,$(pair))):u_tile_r$(row)_c$(word 2,$(subst :, ,$(pair)))))

# $(1) database, $(2) SPEF or nothing, $(3) mode, $(4) corner, $(5) SDC, $(6) log, then settings of the level
checks_skew = SKEW_DB=$(1) SKEW_SPEF=$(2) SKEW_MODE=$(3) SKEW_CORNER=$(4) SKEW_SDC=$(5) \
	SKEW_LIBS="$(CHECKS_LIBS_$(4))" SKEW_RC=$(CHECKS_PLATFORM)/setRC.tcl $(7) \
	$(CHECKS_LAYOUT) scripts/check_skew.tcl > $(6) 2>&1 || failed=1; \
	grep -E '^(clock|blocks|func|shift|FAIL|Error)' $(6) || true;

# The flow's parasitics: extracted after routing, estimated from the placement before
checks_spef = $(if $(filter %6_final.odb,$(1)),$(dir $(1))6_final.spef)

check-skew: check-skew-tile check-skew-cluster

check-skew-tile:
	@$(call checks_need,$(CHECKS_TILE_DB),tile layout)
	@mkdir -p $(CHECKS_WORK)/skew
	@rm -f $(CHECKS_TILE_ARRIVALS)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call checks_skew,$(CHECKS_TILE_DB),$(call checks_spef,$(CHECKS_TILE_DB)),$(mode),$(corner),$(CHECKS_TILE_SDC_$(mode)),$(CHECKS_WORK)/skew/tile_$(mode)_$(corner).log,SKEW_LIMIT_PS=60 SKEW_ARRIVALS_OUT=$(CHECKS_TILE_ARRIVALS)))) \
	if [ $$failed -ne 0 ]; then echo "SKEW CHECK FAIL (tile)"; exit 1; fi; echo "SKEW CHECK PASS (tile)"

# Tile registers are timed as the tile's own arrivals added to the arrival at its clock pin.
check-skew-cluster: check-skew-tile
	@$(call checks_need,$(CHECKS_CLUSTER_DB),cluster layout)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call checks_skew,$(CHECKS_CLUSTER_DB),$(call checks_spef,$(CHECKS_CLUSTER_DB)),$(mode),$(corner),$(CHECKS_CLUSTER_SDC_$(mode)),$(CHECKS_WORK)/skew/cluster_$(mode)_$(corner).log,SKEW_LIMIT_PS=120 SKEW_BLOCK_MASTER=vtc_tile SKEW_BLOCK_LIBS=$(CHECKS_TILE_LIB_$(corner)) SKEW_BLOCK_ARRIVALS=$(CHECKS_TILE_ARRIVALS) SKEW_NEIGHBOURS="$(CHECKS_NEIGHBOURS)"))) \
	if [ $$failed -ne 0 ]; then echo "SKEW CHECK FAIL (cluster)"; exit 1; fi; echo "SKEW CHECK PASS (cluster)"

check-skew-selftest:
	$(call checks_expect_fail,$(CHECKS_WORK)/selftest/skew_uneven.log,(limit 60)  FAIL,\
		SKEW_DEF=tests/cases/skew_uneven.def SKEW_MODE=func SKEW_CORNER=slow \
		SKEW_LEFS="$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
		SKEW_LIBS="$(CHECKS_LIBS_slow)" SKEW_SDC=tests/cases/skew_uneven.sdc SKEW_RC=$(CHECKS_PLATFORM)/setRC.tcl \
		$(CHECKS_LAYOUT) scripts/check_skew.tcl)

# Stream inputs of the cluster, each into one register of its own through buffers alone
PORTS_LEFS = $(foreach vt,L SL R,--lef $(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORTS_CLUSTER = --port sin_valid --port sin_last --port sin_data --port sout_credit
CHECKS_CLUSTER_ROUTED ?= $(CHECKS_CLUSTER_STAGES)/6_final
CHECKS_PORTS = $(PYTHON) scripts/check_ports.py

check-ports-cluster:
	@$(call checks_need,$(CHECKS_CLUSTER_SYNTH),cluster synthesis netlist)
	@$(call checks_need,$(CHECKS_CLUSTER_ROUTED).v,routed cluster netlist)
	@$(call checks_need,$(CHECKS_CLUSTER_ROUTED).def,routed cluster placement)
	@mkdir -p $(CHECKS_WORK)/ports
	$(CHECKS_PORTS) $(CHECKS_CLUSTER_SYNTH) $(PORTS_LEFS) $(PORTS_CLUSTER) --label "cluster synthesis netlist"
	$(CHECKS_PORTS) $(CHECKS_CLUSTER_ROUTED).v $(PORTS_LEFS) $(PORTS_CLUSTER) --label "routed cluster" \
		--def $(CHECKS_CLUSTER_ROUTED).def --table $(CHECKS_WORK)/ports/cluster_distances.txt

# A hand-written pair of good paths, then copies with logic, a second load, one inverter,
# an unreadable line and a missing port
PORTS_CASES = $(CHECKS_WORK)/selftest/ports
PORTS_PAIR = $(CHECKS_PORTS) --port in_valid --port in_data $(PORTS_LEFS)

check-ports-selftest:
	@mkdir -p $(PORTS_CASES)
	$(PORTS_PAIR) tests/netlists/ports_pair.v
	sed 's/BUFx2_ASAP7_75t_L valid_buffer (.A(in_valid)/AND2x2_ASAP7_75t_L valid_buffer (.A(in_valid), .B(clk)/' \
		tests/netlists/ports_pair.v > $(PORTS_CASES)/logic.v
	sed 's/^endmodule/  BUFx2_ASAP7_75t_L spare (.A(in_data[1]), .Y(spare_out));\nendmodule/' \
		tests/netlists/ports_pair.v > $(PORTS_CASES)/second_load.v
	sed 's/INVx1_ASAP7_75t_L data_restore/BUFx2_ASAP7_75t_L data_restore/' tests/netlists/ports_pair.v > $(PORTS_CASES)/inverted.v
	sed 's/^endmodule/  always @(posedge clk);\nendmodule/' tests/netlists/ports_pair.v > $(PORTS_CASES)/unparsed.v
	$(call checks_expect_fail,$(PORTS_CASES)/logic.log,FAIL in_valid: reaches valid_buffer/A,\
		$(PORTS_PAIR) $(PORTS_CASES)/logic.v)
	$(call checks_expect_fail,$(PORTS_CASES)/second_load.log,FAIL in_data\[1\]: 2 loads,\
		$(PORTS_PAIR) $(PORTS_CASES)/second_load.v)
	$(call checks_expect_fail,$(PORTS_CASES)/inverted.log,through 1 inverters,\
		$(PORTS_PAIR) $(PORTS_CASES)/inverted.v)
	$(call checks_expect_fail,$(PORTS_CASES)/unparsed.log,unparsed text,\
		$(PORTS_PAIR) $(PORTS_CASES)/unparsed.v)
	$(call checks_expect_fail,$(PORTS_CASES)/missing_port.log,in_last: no such input port,\
		$(PORTS_PAIR) --port in_last tests/netlists/ports_pair.v)
	$(call checks_expect_fail,$(PORTS_CASES)/missing_file.log,FAIL,\
		$(PORTS_PAIR) $(PORTS_CASES)/absent.v)
