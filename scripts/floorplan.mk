# Floorplan and scan targets of the placed levels

FLOORPLAN_LEFS = $(foreach lef,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef,--lef $(PLATFORM_DIR)/lef/$(lef))
FLOORPLAN_WORK = $(BUILD)/checks/floorplan

.PHONY: check-floorplan-tile check-floorplan-cluster check-floorplan-selftest

check-floorplan-tile: $(BUILD)/vtc_tile/placed.def
	$(PYTHON) scripts/check_floorplan.py tile $< $(FLOORPLAN_LEFS) --config flow/vtc_tile/config.mk

check-floorplan-cluster: $(CLUSTER_RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py cluster $< $(FLOORPLAN_LEFS) --lef $(TILE_LEF) --config flow/vtc_cluster/config.mk

# An east stream pin moved to the west edge, and a tile whose top layer is M6,
# must both fail.
check-floorplan-selftest: $(BUILD)/vtc_tile/placed.def
	mkdir -p $(FLOORPLAN_WORK)
	awk '/^ *- e_data\[0\] /{moved=1} moved && /FIXED \(/{sub(/FIXED \( [0-9]+/, "FIXED ( 30"); moved=0} {print}' $< > $(FLOORPLAN_WORK)/moved_pin.def
	sed 's/^\(export MAX_ROUTING_LAYER *[:?]*= *\)M5/\1M6/' flow/vtc_tile/config.mk > $(FLOORPLAN_WORK)/high_layer.mk
	if $(PYTHON) scripts/check_floorplan.py tile $(FLOORPLAN_WORK)/moved_pin.def $(FLOORPLAN_LEFS) \
		--config flow/vtc_tile/config.mk > $(FLOORPLAN_WORK)/moved_pin.log 2>&1; then \
		echo "FAIL the check passed a moved pin"; exit 1; fi
	grep -q 'FAIL .*east edge.*wrong: \[.e_data\[0\]' $(FLOORPLAN_WORK)/moved_pin.log
	if $(PYTHON) scripts/check_floorplan.py tile $< $(FLOORPLAN_LEFS) \
		--config $(FLOORPLAN_WORK)/high_layer.mk > $(FLOORPLAN_WORK)/high_layer.log 2>&1; then \
		echo "FAIL the check passed a tile routed up to M6"; exit 1; fi
	grep -q 'FAIL routing layers end at M6' $(FLOORPLAN_WORK)/high_layer.log
	echo "floorplan check fails on both bad inputs"

# The committed tile pin order must be the one the pin plan writes
.PHONY: check-pin-order
check-pin-order:
	diff <(tail -n +2 doc/vtc_tile_pins.csv) <($(PYTHON) flow/pinplan.py --side 61.29)
	echo "tile pin order matches the pin plan"

# Routed tile with its cells coloured by unit and by lane slice, read from the instance names.
# The layout is only read, so the target never starts the tile's flow.
TILE_UNITS_DEF ?= $(BUILD)/vtc_tile/results/asap7/vtc_tile/base/6_final.def
TILE_UNITS_IMAGE ?= doc/images/vtc_tile_units.png
TILE_UNITS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: tile-units-image
tile-units-image:
	@test -f $(TILE_UNITS_DEF) || { echo "FAIL no tile layout $(TILE_UNITS_DEF)"; exit 1; }
	@mkdir -p $(dir $(TILE_UNITS_IMAGE))
	$(TILE_UNITS_PYTHON) scripts/tile_units.py $(TILE_UNITS_DEF) $(FLOORPLAN_LEFS) --out $(TILE_UNITS_IMAGE)
