# Equivalence of the last layout netlist to the RTL (targets equiv-*), with gatesyn's reference
# and eqcheck. EQUIV_CLUSTER_DB names the cluster stage to prove, else the latest saved one.

.PHONY: equiv-tile equiv-tile-eco equiv-tile-eco-run equiv-cluster equiv-tile-1500 equiv-tile-1500-run equiv-cluster-1500 equiv-tile-spare-trial equiv-tile-spare-trial-run equiv-tile-1500-spare equiv-tile-spare equiv-tile-spare-run equiv-cluster-1500-spare equiv-cluster-spare equiv-cluster-spare-selftest equiv-selftest equiv-cluster-selftest equiv-cluster-deep-selftest \
	equiv-tile-1500-metal equiv-tile-metal equiv-tile-metal-run equiv-cluster-1500-metal equiv-cluster-metal \
	equiv-tile-metal-selftest

EQCHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 1200
EQCHECK_TIMEOUT ?= $$(($(EQCHECK_BUDGET) + 120))
EQCHECK_JOB = $(PYTHON) $(ROOT)/tools/eqcheck_job.py

# eqcheck refuses paths through a link and inputs in its own folder, so each
# run works in the resolved build folder with its inputs in in/ below it.
EQCHECK_WORK = $(realpath $(BUILD))/eqcheck

EQCHECK_LIBS = $(call tile_libs,SS)

# Missing input: NAME PATH
eqcheck_need = test -e $(2) || { echo "eqcheck: no $(1) ($(2))"; exit 1; }

# Fresh run folder: OUT_DIR
eqcheck_folder = test -n "$(realpath $(BUILD))" || { echo "eqcheck: no build folder"; exit 1; }; \
	rm -rf $(1) && mkdir -p $(1)/in

# Reference: TOP OUT_DIR "EXTRA OPTIONS" FILES
eqcheck_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) --ignore-assertions \
	--remove-port scan_out --threads $(EQCHECK_THREADS) $(3) \
	--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }

# Stage hints: STAGES OUT_DIR
eqcheck_stages = $(EQCHECK_JOB) stages $(1) $(2)/in/stages --boxes $(2)/in/ref.v.boxes

# Job file: TOP OUT_DIR "CLOCKS"
eqcheck_job = $(EQCHECK_JOB) job $(2)/job.yaml --top $(1) --reference in/ref.v --netlist in/net.v \
	$(addprefix --lib=,$(EQCHECK_LIBS)) $(addprefix --clock=,$(3)) --constant scan_en=0 --hints in/stages \
	--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)

# Run and verdict: OUT_DIR EXPECTED
# Only exit 0 passes, and the report has to agree. The time-out stops a run
# that overstays its own budget.
eqcheck_run = cd $(1) && { timeout $(EQCHECK_TIMEOUT) eqcheck --config job.yaml > run.log 2>&1 \
	&& code=0 || code=$$?; }; grep 'Verdict:' run.log || tail -5 run.log; \
	$(EQCHECK_JOB) verdict report.json --exit $$code --expect $(2)

# Tile: the routed netlist against the RTL
EQCHECK_TILE_NETLIST ?= $(ROOT)/$(TILE_RESULTS)/6_final.v
EQCHECK_TILE_STAGES ?= $(ROOT)/$(TILE_REPORTS)/synth/stages

EQCHECK_TILE_RTL ?= $(TILE_RTL)

# Tile run: OUT_DIR "NETLIST OPTIONS" EXPECTED
define eqcheck_tile
	$(call eqcheck_need,tile netlist,$(EQCHECK_TILE_NETLIST))
	$(call eqcheck_need,tile synthesis stages,$(EQCHECK_TILE_STAGES))
	$(call eqcheck_folder,$(1))
	$(call eqcheck_reference,vtc_tile,$(1),-G LANES=$(TILE_LANES),$(EQCHECK_TILE_RTL))
	$(call eqcheck_stages,$(EQCHECK_TILE_STAGES),$(1))
	$(EQCHECK_JOB) netlist $(EQCHECK_TILE_NETLIST) $(1)/in/net.v --top vtc_tile --remove-port scan_out $(2)
	$(call eqcheck_job,vtc_tile,$(1),clk)
	$(call eqcheck_run,$(1),$(3))
endef

# Cluster: its own logic, with the tiles compared at their pins, from the
# latest stage that the cluster flow has saved
EQCHECK_CLUSTER_STAGES ?= $(CLUSTER_REPORTS)/stages
EQCHECK_CLUSTER_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EQCHECK_CLUSTER_ORDER = 6_final 5_route 5_1_grt 4_cts 3_place 2_floorplan

# The stage is picked when the recipe runs, not when make reads this file.
eqcheck_cluster_db = for stage in $(EQCHECK_CLUSTER_ORDER); do \
	if [ -f $(CLUSTER_RESULTS)/$$stage.odb ]; then echo $(CLUSTER_RESULTS)/$$stage.odb; break; fi; done

# Layout netlist: OUT_DIR
# The flow may rewrite its stages while this runs, so a copy is read, and a
# stage that changed during the copy is refused.
eqcheck_cluster_netlist = database=$(or $(EQUIV_CLUSTER_DB),$(EQCHECK_CLUSTER_DB),$$($(eqcheck_cluster_db))); \
	test -f "$$database" || { echo "eqcheck: no cluster layout database ($$database) in $(CLUSTER_RESULTS)"; exit 1; }; \
	before=$$(stat -c '%s %Y %i' $$database); cp $$database $(1)/layout.odb; \
	test "$$before" = "$$(stat -c '%s %Y %i' $$database)" || { echo "eqcheck: $$database changed while copied"; exit 1; }; \
	echo "$$database" > $(1)/stage.txt; echo "cluster stage $$database, saved $$(date -r $$database '+%F %T')"; \
	DESIGN_DB=$(1)/layout.odb NETLIST_OUT=$(1)/layout.v $(PNR) -threads $(EQCHECK_THREADS) \
		$(ROOT)/scripts/check_scan_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; }

# Cluster inputs: OUT_DIR "NETLIST OPTIONS"
define eqcheck_cluster_inputs
	$(call eqcheck_need,cluster synthesis stages,$(EQCHECK_CLUSTER_STAGES))
	$(call eqcheck_folder,$(1))
	$(call eqcheck_cluster_netlist,$(1))
	$(call eqcheck_reference,vtc_cluster,$(1),--blackbox vtc_tile,$(EQCHECK_CLUSTER_RTL))
	$(call eqcheck_stages,$(EQCHECK_CLUSTER_STAGES),$(1))
	$(EQCHECK_JOB) netlist $(1)/layout.v $(1)/in/net.v --top vtc_cluster --remove-port scan_out $(2)
endef

# Cluster against the RTL: OUT_DIR EXPECTED
define eqcheck_cluster_rtl
	$(call eqcheck_job,vtc_cluster,$(1),clk ring_clk)
	$(call eqcheck_run,$(1),$(2))
endef

# Cluster register by register: OUT_DIR EXPECTED
# The layout netlist is held against the synthesis netlist beside its database, with each
# register paired by name. A fault between two registers then shows in one cycle, at the
# register behind it. Against the RTL the registers are free, and a fault that needs tens
# of thousands of cycles to reach a port got no answer there.
define eqcheck_cluster_paired
	rm -rf $(1)/paired && mkdir -p $(1)/paired/in && cp $(1)/in/net.v $(1)/in/ref.v.boxes $(1)/paired/in/
	$(if $(EQCHECK_PAIRED_SCAN_LOW),$(EQCHECK_JOB) netlist $(1)/paired/in/net.v $(1)/paired/in/net.v --top vtc_cluster --scan-inputs-low)
	database=$$(cat $(1)/stage.txt); synthesis=$$(dirname $$database)/1_2_yosys.v; \
	test -f $$synthesis || { echo "eqcheck: no synthesis netlist ($$synthesis)"; exit 1; }; \
	$(EQCHECK_JOB) netlist $$synthesis $(1)/paired/in/synthesis.v --top vtc_cluster --remove-port scan_out; \
	test ! $$synthesis -nt $$database || { echo "eqcheck: $$synthesis is newer than $$database"; exit 1; }
	$(EQCHECK_JOB) job $(1)/paired/job.yaml --paired --top vtc_cluster --reference in/synthesis.v --netlist in/net.v \
		--boxes in/ref.v.boxes $(addprefix --lib=,$(EQCHECK_LIBS)) --clock=clk --clock=ring_clk --constant scan_en=0 \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)
	$(call eqcheck_run,$(1)/paired,$(2))
endef

equiv-tile:
	$(call eqcheck_tile,$(EQCHECK_WORK)/tile,,EQUIVALENT)

# Release 1.1: the ECO netlist against the patched RTL, with the hints of
# its synthesis
equiv-tile-eco: $(ECO_SRC)/.applied $(ECO_TILE_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory equiv-tile-eco-run EQCHECK_TILE_RTL="$(ECO_TILE_RTL)" \
		EQCHECK_TILE_NETLIST=$(ROOT)/$(ECO_TILE_RESULTS)/6_final.v \
		EQCHECK_TILE_STAGES=$(ROOT)/$(ECO_TILE_REPORTS)/synth/stages

equiv-tile-eco-run:
	$(call eqcheck_tile,$(EQCHECK_WORK)/tile_eco,,EQUIVALENT)

EQCHECK_CLUSTER_DIR ?= cluster

equiv-cluster:
	$(call eqcheck_cluster_inputs,$(EQCHECK_WORK)/$(EQCHECK_CLUSTER_DIR),)
	$(call eqcheck_cluster_paired,$(EQCHECK_WORK)/$(EQCHECK_CLUSTER_DIR),EQUIVALENT)
	$(call eqcheck_cluster_rtl,$(EQCHECK_WORK)/$(EQCHECK_CLUSTER_DIR),EQUIVALENT)

# Release 1.2: both netlists of the 1.50 GHz grade against the release 1.1
# RTL, each with the hints of its own synthesis
equiv-tile-1500: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-1500-run EQCHECK_TILE_RTL="$(ECO_TILE_RTL)" \
		EQCHECK_TILE_NETLIST=$(ROOT)/$(GRADE_TILE_RESULTS)/6_final.v \
		EQCHECK_TILE_STAGES=$(ROOT)/$(GRADE_TILE_REPORTS)/synth/stages

equiv-tile-1500-run:
	$(call eqcheck_tile,$(EQCHECK_WORK)/tile_1500,,EQUIVALENT)

equiv-cluster-1500: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-cluster EQCHECK_CLUSTER_DIR=cluster_1500 \
		EQCHECK_CLUSTER_RTL="$(GRADE_CLUSTER_RTL)" CLUSTER_RESULTS=$(GRADE_CLUSTER_RESULTS) \
		EQCHECK_CLUSTER_STAGES=$(GRADE_CLUSTER_REPORTS)/stages

# Trial of a metal-only change on the 1.50 GHz spare tile: its netlist against
# the release 1.1 RTL. The run takes no synthesis hints: they pair the RTL
# flags with the original flops, which the trial leaves unread, and with them
# eqcheck found no relation between the registers.
EQCHECK_SPARE_TRIAL_NETLIST ?= $(ROOT)/$(TILE_WORK)/results/asap7/vtc_tile/1500_spare_trial/6_final.v
EQCHECK_SPARE_TRIAL_DIR ?= tile
EQCHECK_SPARE_TRIAL_EXPECT ?= EQUIVALENT
EQCHECK_SPARE_TRIAL_WORK = $(realpath $(BUILD))/equiv_spare_trial/$(EQCHECK_SPARE_TRIAL_DIR)

equiv-tile-spare-trial: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-spare-trial-run EQCHECK_TILE_RTL="$(ECO_TILE_RTL)"

equiv-tile-spare-trial-run:
	$(call eqcheck_need,tile netlist,$(EQCHECK_SPARE_TRIAL_NETLIST))
	$(call eqcheck_folder,$(EQCHECK_SPARE_TRIAL_WORK))
	$(call eqcheck_reference,vtc_tile,$(EQCHECK_SPARE_TRIAL_WORK),-G LANES=$(TILE_LANES),$(EQCHECK_TILE_RTL))
	$(EQCHECK_JOB) netlist $(EQCHECK_SPARE_TRIAL_NETLIST) $(EQCHECK_SPARE_TRIAL_WORK)/in/net.v --top vtc_tile --remove-port scan_out
	$(EQCHECK_JOB) job $(EQCHECK_SPARE_TRIAL_WORK)/job.yaml --top vtc_tile --reference in/ref.v --netlist in/net.v \
		$(addprefix --lib=,$(EQCHECK_LIBS)) --clock=clk --constant scan_en=0 \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)
	$(call eqcheck_run,$(EQCHECK_SPARE_TRIAL_WORK),$(EQCHECK_SPARE_TRIAL_EXPECT))

# Release 1.3: the spare layouts of both grades against the release 1.1 RTL.
# Each tile was laid out from its release's synthesized netlist, so it takes
# the hints of that synthesis; each cluster takes its own.
equiv-tile-1500-spare: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-spare-run EQCHECK_SPARE_VARIANT=1500_spare EQCHECK_TILE_RTL="$(ECO_TILE_RTL)" \
		EQCHECK_TILE_NETLIST=$(ROOT)/$(SPARE_1500_spare_TILE_RESULTS)/6_final.v \
		EQCHECK_TILE_STAGES=$(ROOT)/$(GRADE_TILE_REPORTS)/synth/stages

equiv-tile-spare: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-spare-run EQCHECK_SPARE_VARIANT=spare EQCHECK_TILE_RTL="$(ECO_TILE_RTL)" \
		EQCHECK_TILE_NETLIST=$(ROOT)/$(SPARE_spare_TILE_RESULTS)/6_final.v \
		EQCHECK_TILE_STAGES=$(ROOT)/$(ECO_TILE_REPORTS)/synth/stages

equiv-tile-spare-run:
	$(call eqcheck_tile,$(EQCHECK_WORK)/tile_$(EQCHECK_SPARE_VARIANT),,EQUIVALENT)

#
# Register by register, the spare flops have no partner in the synthesis
# netlist, and eqcheck would not pair the registers whose scan inputs they
# drive. The paired run therefore ties every scan input low in its copy of
# the netlist, which changes nothing with scan_en held at 0, and the spare
# flops are then read by nothing. The RTL run takes the netlist as it is.
EQCHECK_PAIRED_SCAN_LOW ?=

equiv-cluster-1500-spare equiv-cluster-spare: equiv-cluster-%: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-cluster EQCHECK_CLUSTER_DIR=cluster_$(subst -,_,$*) EQCHECK_PAIRED_SCAN_LOW=1 \
		EQCHECK_CLUSTER_RTL="$(GRADE_CLUSTER_RTL)" CLUSTER_RESULTS=$(SPARE_$(subst -,_,$*)_CLUSTER_RESULTS) \
		EQCHECK_CLUSTER_STAGES=$(SPARE_$(subst -,_,$*)_CLUSTER_REPORTS)/stages

# The deep fault on the 1.50 GHz spare cluster, with the scan inputs tied low
# as its paired run ties them
equiv-cluster-spare-selftest: $(ECO_SRC)/.applied
	$(MAKE) --no-print-directory equiv-cluster-deep-selftest EQCHECK_PAIRED_SCAN_LOW=1 \
		EQCHECK_CLUSTER_RTL="$(GRADE_CLUSTER_RTL)" CLUSTER_RESULTS=$(SPARE_1500_spare_CLUSTER_RESULTS) \
		EQCHECK_CLUSTER_STAGES=$(SPARE_1500_spare_CLUSTER_REPORTS)/stages

# Release 1.4: each grade's changed tile against a synthesis of the 1.4 RTL,
# register by register, and against the 1.4 RTL with the registers free. In
# the paired run the spare flops that the change took pair with the lane
# registers, the qualifier and the flags of the synthesis, under the names
# that the change script lists, since the paired run pairs by name. The scan
# inputs are tied low, and the flops that nothing reads then (the free spares
# and the original flags, which drove scan inputs alone) are left out of the
# copy. The run against the RTL takes the same copy with the hints of the
# 1.4 synthesis.
EQCHECK_METAL_BREAK ?=
EQCHECK_METAL_EXPECT ?= EQUIVALENT

equiv-tile-1500-metal equiv-tile-metal: equiv-tile-%: $(METAL_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-metal-run EQCHECK_METAL_VARIANT=$(subst -,_,$*) \
		EQCHECK_TILE_RTL="$(METAL_TILE_RTL)"

# The paired run with one gate of the change broken must be rejected: the
# NAND2 that gives a flag its next state
EQCHECK_METAL_BROKEN_CELL ?= spare_g16_nand2_2
equiv-tile-metal-selftest: $(METAL_SRC)/.applied
	$(MAKE) --no-print-directory equiv-tile-metal-run EQCHECK_METAL_VARIANT=1500_metal \
		EQCHECK_TILE_RTL="$(METAL_TILE_RTL)" EQCHECK_METAL_DIR=tile_1500_metal_selftest \
		EQCHECK_METAL_BREAK="--break-cell $(EQCHECK_METAL_BROKEN_CELL)" EQCHECK_METAL_EXPECT=NOT-EQUIVALENT

EQCHECK_METAL_DIR ?= tile_$(EQCHECK_METAL_VARIANT)
EQCHECK_METAL_RUN = $(EQCHECK_WORK)/$(EQCHECK_METAL_DIR)
EQCHECK_METAL_RESULTS = $(ROOT)/$(METAL_$(EQCHECK_METAL_VARIANT)_TILE_RESULTS)

equiv-tile-metal-run:
	$(call eqcheck_need,tile netlist,$(EQCHECK_METAL_RESULTS)/6_final.v)
	$(call eqcheck_need,1.4 synthesis,$(EQCHECK_METAL_RESULTS)/1_2_yosys.v)
	$(call eqcheck_need,register list of the change,$(EQCHECK_METAL_RESULTS)/spare_registers.txt)
	$(call eqcheck_folder,$(EQCHECK_METAL_RUN))
	$(call eqcheck_reference,vtc_tile,$(EQCHECK_METAL_RUN),-G LANES=$(TILE_LANES),$(EQCHECK_TILE_RTL))
	rm -rf $(EQCHECK_METAL_RUN)/paired && mkdir -p $(EQCHECK_METAL_RUN)/paired/in
	cp $(EQCHECK_METAL_RUN)/in/ref.v.boxes $(EQCHECK_METAL_RUN)/paired/in/
	$(EQCHECK_JOB) netlist $(EQCHECK_METAL_RESULTS)/1_2_yosys.v $(EQCHECK_METAL_RUN)/paired/in/synthesis.v --top vtc_tile \
		--remove-port scan_out
	$(EQCHECK_JOB) netlist $(EQCHECK_METAL_RESULTS)/6_final.v $(EQCHECK_METAL_RUN)/paired/in/net.v --top vtc_tile \
		--remove-port scan_out --scan-inputs-low --remove-unread-registers \
		--rename-registers $(EQCHECK_METAL_RESULTS)/spare_registers.txt --golden $(EQCHECK_METAL_RUN)/paired/in/synthesis.v \
		$(EQCHECK_METAL_BREAK)
	$(EQCHECK_JOB) job $(EQCHECK_METAL_RUN)/paired/job.yaml --paired --top vtc_tile --reference in/synthesis.v \
		--netlist in/net.v --boxes in/ref.v.boxes $(addprefix --lib=,$(EQCHECK_LIBS)) --clock=clk --constant scan_en=0 \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)
	$(call eqcheck_run,$(EQCHECK_METAL_RUN)/paired,$(EQCHECK_METAL_EXPECT))
	$(if $(EQCHECK_METAL_BREAK),,cp $(EQCHECK_METAL_RUN)/paired/in/net.v $(EQCHECK_METAL_RUN)/in/net.v)
	$(if $(EQCHECK_METAL_BREAK),,$(call eqcheck_stages,$(ROOT)/$(METAL_$(EQCHECK_METAL_VARIANT)_TILE_REPORTS)/synth/stages,$(EQCHECK_METAL_RUN)))
	$(if $(EQCHECK_METAL_BREAK),,$(call eqcheck_job,vtc_tile,$(EQCHECK_METAL_RUN),clk))
	$(if $(EQCHECK_METAL_BREAK),,$(call eqcheck_run,$(EQCHECK_METAL_RUN),EQUIVALENT))

# The clusters keep their 1.3 netlists, with the tiles compared at their pins
METAL_CLUSTER_RTL = $(patsubst $(ROOT)/rtl/%,$(ROOT)/$(METAL_SRC)/rtl/%,$(CLUSTER_RTL))

equiv-cluster-1500-metal equiv-cluster-metal: equiv-cluster-%: $(METAL_SRC)/.applied
	$(MAKE) --no-print-directory equiv-cluster EQCHECK_CLUSTER_DIR=cluster_$(subst -,_,$*) EQCHECK_PAIRED_SCAN_LOW=1 \
		EQCHECK_CLUSTER_RTL="$(METAL_CLUSTER_RTL)" CLUSTER_RESULTS=$(METAL_$(subst -,_,$*)_CLUSTER_RESULTS) \
		EQCHECK_CLUSTER_STAGES=$(SPARE_$(subst -,_,$(subst metal,spare,$*))_CLUSTER_REPORTS)/stages

# Self-tests: each netlist with one gate's function changed must be rejected
EQCHECK_BROKEN_GATE ?= 100

equiv-selftest:
	$(call eqcheck_tile,$(EQCHECK_WORK)/selftest,--break-gate $(EQCHECK_BROKEN_GATE),NOT-EQUIVALENT)

# Against the RTL the broken gate is taken from the output buffers, whose faults reach a
# port within a few cycles.
EQCHECK_CLUSTER_BROKEN_WITHIN ?= u_out_buffer
EQCHECK_CLUSTER_BROKEN_GATE ?= 10

equiv-cluster-selftest:
	$(call eqcheck_cluster_inputs,$(EQCHECK_WORK)/cluster_selftest,--break-gate $(EQCHECK_CLUSTER_BROKEN_GATE) --break-within $(EQCHECK_CLUSTER_BROKEN_WITHIN))
	$(call eqcheck_cluster_rtl,$(EQCHECK_WORK)/cluster_selftest,NOT-EQUIVALENT)

# Register by register the broken gate feeds nothing but the top bit of a swap counter in
# the controller, which a port shows only after 32,768 swaps and a ring read.
EQCHECK_DEEP_REGISTERS ?= u_controller\.swaps\[[0-9]+\]\[15\]
EQCHECK_DEEP_GATE ?= 0

equiv-cluster-deep-selftest:
	$(call eqcheck_cluster_inputs,$(EQCHECK_WORK)/cluster_deep_selftest,--break-gate $(EQCHECK_DEEP_GATE) --break-feeding '$(EQCHECK_DEEP_REGISTERS)')
	$(call eqcheck_cluster_paired,$(EQCHECK_WORK)/cluster_deep_selftest,NOT-EQUIVALENT)
