# Power by class, unit and register group from sign-off's power runs

POWER_WORK = $(BUILD)/power
POWER_TABLES = runs/power

# $(call power_table,CONFIG_FILE,NAME): sign-off's power check alone, then the table
define power_table
	signoff run signoff/$(1).toml --only power -j 4 --out $(BUILD)/signoff/power_$(2) > $(POWER_WORK)/$(2).log 2>&1 \
		|| (tail -20 $(POWER_WORK)/$(2).log; exit 1)
	$(PYTHON) scripts/power_table.py $(BUILD)/signoff/power_$(2) --name $(2) --out $(POWER_TABLES)/$(2).rst
endef

# Release 1.4, the baseline of release 1.5 (run P1)
.PHONY: power-tables-1.4 power-table-selftest
power-tables-1.4: metal-tile-1500_metal metal-tile-metal metal-cluster-1500_metal metal-cluster-metal
	mkdir -p $(POWER_WORK) $(POWER_TABLES)
	$(call power_table,vtc_tile_metal,vtc_tile-metal)
	$(call power_table,vtc_tile_1500_metal,vtc_tile-1500-metal)
	$(call power_table,vtc_cluster_metal,vtc_cluster-metal)
	$(call power_table,vtc_cluster_1500_metal,vtc_cluster-1500-metal)

# The table of a small run, then copies with a broken line, a missing figure
# and no activity, each of which must stop the script
POWER_FIXTURE = tests/power_table/run

power-table-selftest:
	rm -rf $(POWER_WORK)/selftest
	mkdir -p $(POWER_WORK)/selftest
	$(PYTHON) scripts/power_table.py $(POWER_FIXTURE) --name fixture --out $(POWER_WORK)/selftest/good.rst
	grep -q '^flops  *1  *0.004' $(POWER_WORK)/selftest/good.rst
	for fault in row figure activity netlist; do \
		cp -r $(POWER_FIXTURE) $(POWER_WORK)/selftest/$$fault; \
	done
	sed -i '3s/\t3e-6\t/\tthree\t/' $(POWER_WORK)/selftest/row/power/instances.tsv
	sed -i 's/"clock_power_mw": 0.004, //' $(POWER_WORK)/selftest/figure/report.json
	sed -i '/data_q.*\.D)/d' $(POWER_WORK)/selftest/activity/activity/activity.tcl
	sed -i 's/^ INVx1_ASAP7_75t_L _1_ (/ INVx1_ASAP7_75t_L _1_ /' $(POWER_WORK)/selftest/netlist/layout/final.v
	for fault in row figure activity netlist; do \
		if $(PYTHON) scripts/power_table.py $(POWER_WORK)/selftest/$$fault --name $$fault \
				--out $(POWER_WORK)/selftest/$$fault.rst; then \
			echo "FAIL power table self-test: the $$fault fault passed"; exit 1; \
		fi; \
	done
	@echo "PASS power table self-test: each broken copy stopped the script"

# Release 1.5 from its sign-off runs (make signoff), each beside release 1.4's
# run of the same level and grade
LP_POWER_PAIRS = vtc_tile-lp:vtc_tile-metal vtc_tile-1500-lp:vtc_tile-1500-metal \
	vtc_cluster-lp:vtc_cluster-metal vtc_cluster-1500-lp:vtc_cluster-1500-metal

.PHONY: power-tables-1.5
power-tables-1.5:
	mkdir -p $(POWER_TABLES)
	for pair in $(LP_POWER_PAIRS); do \
		after=$${pair%%:*}; before=$${pair##*:}; \
		test -f $(BUILD)/signoff/$$after/report.json || { echo "no sign-off run of $$after"; exit 1; }; \
		test -f $(BUILD)/signoff/power_$$before/report.json || { echo "no power run of $$before (make power-tables-1.4)"; exit 1; }; \
		$(PYTHON) scripts/power_table.py $(BUILD)/signoff/$$after --name $$after --out $(POWER_TABLES)/$$after.rst || exit 1; \
		$(PYTHON) scripts/power_table.py $(BUILD)/signoff/$$after --before $(BUILD)/signoff/power_$$before \
			--name $$after --out $(POWER_TABLES)/$$after-against-1.4.rst || exit 1; \
	done
