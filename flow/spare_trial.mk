# Trial of a metal-only change on the 1.50 GHz spare tile: SATURATE rebuilt from spare cells
#
# The change runs on a copy of the routed spare tile and writes 6_1_fill.odb
# in the variant's own folder, where the flow's final report and GDS follow.

SPARE_TRIAL_SOURCE = $(SPARE_1500_spare_TILE_RESULTS)
SPARE_TRIAL_SDC = $(SPARE_1500_spare_TILE_SDC)
SPARE_TRIAL_RESULTS = $(TILE_WORK)/results/asap7/vtc_tile/1500_spare_trial
SPARE_TRIAL_REPORTS = $(TILE_WORK)/reports/asap7/vtc_tile/1500_spare_trial
SPARE_TRIAL_LOGS = $(TILE_WORK)/logs/asap7/vtc_tile/1500_spare_trial
SPARE_TRIAL_ORFS = $(TILE_ORFS) FLOW_VARIANT=1500_spare_trial SDC_FILE=$(ROOT)/$(SPARE_TRIAL_SDC) \
	TILE_SDC_FILE=$(ROOT)/$(SPARE_TRIAL_SDC)

# The routed spare tile
$(SPARE_TRIAL_RESULTS)/spare.odb: $(SPARE_TRIAL_SOURCE)/6_final.odb $(SPARE_TRIAL_SOURCE)/6_1_fill.sdc
	mkdir -p $(SPARE_TRIAL_RESULTS) $(SPARE_TRIAL_REPORTS) $(SPARE_TRIAL_LOGS)
	cp $(SPARE_TRIAL_SOURCE)/6_final.odb $@
	cp $(SPARE_TRIAL_SOURCE)/6_final.spef $(SPARE_TRIAL_RESULTS)/spare.spef
	cp $(SPARE_TRIAL_SOURCE)/6_1_fill.sdc $(SPARE_TRIAL_RESULTS)/spare.sdc

# The change. A read term from spare gates ahead of the read data register
# (register) or behind the read gate (slot) fails setup at SS, so the read
# gate's flag pin moves to the new flag (gate).
SPARE_TRIAL_READ ?= gate
$(SPARE_TRIAL_RESULTS)/6_1_fill.odb: $(SPARE_TRIAL_RESULTS)/spare.odb $(call content,$(SPARE_TRIAL_SDC) \
		flow/scripts/spare_trial.tcl flow/scripts/spare_procs.tcl flow/scripts/spare_flags.tcl)
	LIB_FILES_SLOW="$(call tile_libs,SS)" LIB_FILES_FAST="$(call tile_libs,FF)" DESIGN_DB=$< \
	SPEF_IN=$(SPARE_TRIAL_RESULTS)/spare.spef SPARE_TRIAL_READ=$(SPARE_TRIAL_READ) \
	SDC_IN=$(SPARE_TRIAL_SDC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	REPORT_OUT=$(SPARE_TRIAL_REPORTS)/spare_trial.rpt DESIGN_OUT=$@ \
	$(PNR) flow/scripts/spare_trial.tcl > $(SPARE_TRIAL_LOGS)/6_0_spare_trial.log 2>&1 \
		|| (tail -20 $(SPARE_TRIAL_LOGS)/6_0_spare_trial.log; exit 1)
	cp $(SPARE_TRIAL_RESULTS)/spare.sdc $(SPARE_TRIAL_RESULTS)/6_1_fill.sdc

# Final database, DEF, netlist and parasitics, then the GDS
$(SPARE_TRIAL_RESULTS)/6_final.odb: $(SPARE_TRIAL_RESULTS)/6_1_fill.odb
	$(SPARE_TRIAL_ORFS) do-6_report

$(addprefix $(SPARE_TRIAL_RESULTS)/6_final.,def v spef): $(SPARE_TRIAL_RESULTS)/6_final.odb

$(SPARE_TRIAL_RESULTS)/6_final.gds: $(SPARE_TRIAL_RESULTS)/6_final.odb
	$(SPARE_TRIAL_ORFS) do-gds

# Timing at SS and FF, as for the spare tile itself
$(SPARE_TRIAL_REPORTS)/6_final_timing.rpt: $(SPARE_TRIAL_RESULTS)/6_final.odb \
		$(call content,$(SPARE_TRIAL_SDC) flow/scripts/tile_timing.tcl)
	LIB_FILES_SLOW="$(call tile_libs,SS)" LIB_FILES_FAST="$(call tile_libs,FF)" DESIGN_DB=$< \
	SDC_IN=$(SPARE_TRIAL_SDC) PLATFORM_DIR=$(PLATFORM_DIR) REPORT_OUT=$@ \
	$(PNR) flow/scripts/tile_timing.tcl > $(SPARE_TRIAL_LOGS)/6_final_timing.log 2>&1 \
		|| (tail -5 $(SPARE_TRIAL_LOGS)/6_final_timing.log; exit 1)

.PHONY: spare-trial spare-trial-timing spare-trial-equiv spare-trial-frozen
spare-trial: $(SPARE_TRIAL_RESULTS)/6_final.gds

spare-trial-timing: $(SPARE_TRIAL_REPORTS)/6_final_timing.rpt $(SPARE_1500_spare_TILE_REPORTS)/6_final_timing.rpt
	head -3 $(SPARE_1500_spare_TILE_REPORTS)/6_final_timing.rpt
	head -3 $<

spare-trial-equiv: $(SPARE_TRIAL_RESULTS)/6_final.v
	$(MAKE) --no-print-directory equiv-tile-spare-trial

# Base layers held against the spare tile's DEF
spare-trial-frozen: $(SPARE_TRIAL_RESULTS)/6_final.gds
	signoff run signoff/vtc_tile_1500_spare_trial.toml --only frozen --out $(BUILD)/signoff/spare_trial_frozen
