# Release 1.5's power runs on the workload of release 1.4: stimulus, benches and power settings

.PHONY: check-workload check-workload-selftest

WORKLOAD_WORK := $(BUILD)/workload
WORKLOAD_SELFTEST := $(WORKLOAD_WORK)/selftest
WORKLOAD_CHECK := $(PYTHON) scripts/check_workload.py

check-workload: metal-src lp-src
	mkdir -p $(WORKLOAD_WORK)
	$(WORKLOAD_CHECK) | tee $(WORKLOAD_WORK)/check.log

# $(1) case, $(2) line that the failure must print, $(3) options. The check may
# already fail on the clean tree, so a case passes only on its own line, which
# the clean run must not print.
define workload_expect_fail
	@if $(WORKLOAD_CHECK) $(3) > $(WORKLOAD_SELFTEST)/$(1).log 2>&1; then \
		echo "FAIL workload self-test $(1): the check passed ($(WORKLOAD_SELFTEST)/$(1).log)"; exit 1; fi
	@grep -q '$(2)' $(WORKLOAD_SELFTEST)/$(1).log \
		|| { echo "FAIL workload self-test $(1): no line '$(2)' ($(WORKLOAD_SELFTEST)/$(1).log)"; exit 1; }
	@if grep -q '$(2)' $(WORKLOAD_SELFTEST)/clean.log; then \
		echo "FAIL workload self-test $(1): the clean run prints '$(2)' too"; exit 1; fi
	@echo "PASS workload self-test $(1): $$(grep -m1 '$(2)' $(WORKLOAD_SELFTEST)/$(1).log)"
endef

check-workload-selftest: metal-src lp-src
	rm -rf $(WORKLOAD_SELFTEST)
	mkdir -p $(WORKLOAD_SELFTEST)
	$(WORKLOAD_CHECK) > $(WORKLOAD_SELFTEST)/clean.log 2>&1 || true

# one digit of the tile's workload script
	cp $(METAL_SRC)/tests/cases/tile_workload.hex $(WORKLOAD_SELFTEST)/
	sed -i '2s/3$$/4/' $(WORKLOAD_SELFTEST)/tile_workload.hex
	test "$$(cmp -l $(METAL_SRC)/tests/cases/tile_workload.hex $(WORKLOAD_SELFTEST)/tile_workload.hex | wc -l)" -eq 1
	$(call workload_expect_fail,stimulus,^FAIL vtc_tile_lp stimulus tile_workload.hex: .* differs, \
		--replace tile_workload.hex=$(WORKLOAD_SELFTEST)/tile_workload.hex)

# the slow corner for the tile's power
	cp signoff/vtc_tile_lp.toml $(WORKLOAD_SELFTEST)/vtc_tile_lp.toml
	printf '\n[power]\ncorner = "SS"\n' >> $(WORKLOAD_SELFTEST)/vtc_tile_lp.toml
	$(call workload_expect_fail,corner,^FAIL vtc_tile_lp power corner: set only in vtc_tile_lp, \
		--config signoff/vtc_tile_lp.toml=$(WORKLOAD_SELFTEST)/vtc_tile_lp.toml)

# one cluster feed point moved, in an included file
	sed '0,/4\.453, 11\.000/s//4.453, 12.000/' signoff/vtc_cluster_power.toml > $(WORKLOAD_SELFTEST)/vtc_cluster_power.toml
	! cmp -s signoff/vtc_cluster_power.toml $(WORKLOAD_SELFTEST)/vtc_cluster_power.toml
	sed 's#signoff/vtc_cluster_power.toml#$(WORKLOAD_SELFTEST)/vtc_cluster_power.toml#' \
		signoff/vtc_cluster_lp.toml > $(WORKLOAD_SELFTEST)/vtc_cluster_lp.toml
	$(call workload_expect_fail,feed,^FAIL vtc_cluster_lp power sources.VDD: , \
		--config signoff/vtc_cluster_lp.toml=$(WORKLOAD_SELFTEST)/vtc_cluster_lp.toml)

# a workload run at its own period
	sed 's#"+test=workload"#"+test=workload +period_ns=0.8"#' designs/vtc_tile_1500_lp.json > $(WORKLOAD_SELFTEST)/vtc_tile_1500_lp.json
	sed 's#^design = .*#design = "$(WORKLOAD_SELFTEST)/vtc_tile_1500_lp.json"#' \
		signoff/vtc_tile_1500_lp.toml > $(WORKLOAD_SELFTEST)/vtc_tile_1500_lp.toml
	$(call workload_expect_fail,plusargs,^FAIL vtc_tile_1500_lp workload run: , \
		--config signoff/vtc_tile_1500_lp.toml=$(WORKLOAD_SELFTEST)/vtc_tile_1500_lp.toml)

# a configuration that does not parse
	sed 's/^design = .*/design =/' signoff/vtc_tile_lp.toml > $(WORKLOAD_SELFTEST)/broken.toml
	$(call workload_expect_fail,unparsed,^WORKLOAD CHECK FAIL: .*broken.toml: , \
		--config signoff/vtc_tile_lp.toml=$(WORKLOAD_SELFTEST)/broken.toml)

	@echo "PASS workload check self-test: each changed copy failed on its own line"
