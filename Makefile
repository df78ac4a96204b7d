# Lichingo-VTC build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(abspath .)
BUILD := build
PYTHON ?= python3
JOBS ?= 4
include scripts/content.mk

.PHONY: all test ci lint bench cases model signoff signoff-tile signoff-cluster signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 \
        signoff-1.4 signoff-1.5 signoff-tile-1500-fix signoff-cluster-1500-fix signoff-tile-fix signoff-cluster-fix \
        signoff-tile-1500-lp signoff-cluster-1500-lp signoff-tile-lp signoff-cluster-lp \
        signoff-tile-1500-metal signoff-cluster-1500-metal signoff-tile-metal signoff-cluster-metal \
        signoff-tile-1500-spare signoff-cluster-1500-spare signoff-tile-spare signoff-cluster-spare \
        signoff-tile-eco signoff-cluster-eco signoff-tile-1500 signoff-cluster-1500 \
        early check-floorplan clean

all: test

# program and tool settings of each level's flow
include tools/flow.mk
include tools/sim.mk
include tools/sim_cluster.mk
include flow/tile.mk
include flow/cluster.mk
include eco/eco.mk
include eco/metal.mk
include eco/lp.mk
include eco/fix.mk
include flow/grade.mk
include flow/spare.mk
include flow/spare_trial.mk
include flow/metal.mk
include flow/lp.mk
include tools/lp_power.mk
include formal/model.mk
include formal/proof.mk
include formal/lp.mk
include tools/checks.mk
include scripts/checks.mk
include tools/flat.mk
include scripts/flat.mk
include scripts/floorplan.mk
include scripts/spares.mk
include scripts/masks.mk
include scripts/power.mk
include scripts/workload.mk
include scripts/lp_checks.mk
include tools/equiv.mk
include flow/handoff.mk

# reference model cases
cases:
	$(PYTHON) -m model.gen_cases
	$(PYTHON) -m model.gen_cluster_cases

# sign-off checks that need only the sources
lint-signoff:
	signoff run signoff/vtc_tile.toml --only lock,design,bench --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/vtc_cluster.toml --only lock,design,bench --out $(BUILD)/signoff/ci_cluster_function

# the README's test command
test ci:
	bash scripts/ci.sh

# Full sign-off of the newest release, 1.8 (the 1.5 layouts made again from
# the repaired RTL): each grade's tile first, then its cluster, then the
# project's own checks and the swap-count invariant on the 1.8 copy, each run
# even when an earlier one fails. The 1.0 databases are built first, since
# the frozen tables go back to them, and the 1.5 layouts, which the own
# checks compare with. SIGNOFF_ARGS takes --release or --record.
SIGNOFF_ARGS ?=
signoff: signoff-tile-1500-fix signoff-cluster-1500-fix signoff-tile-fix signoff-cluster-fix
	$(MAKE) lp-cluster-1500_lp lp-cluster-lp
	$(MAKE) --keep-going lp-checks-1500_fix lp-checks-fix proof-fix

signoff-tile-1500-fix: lp-tile-1500_fix tile-final
	signoff run signoff/vtc_tile_1500_fix.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-1500-fix: lp-cluster-1500_fix cluster-final
	signoff run signoff/vtc_cluster_1500_fix.toml -j 8 $(SIGNOFF_ARGS)

signoff-tile-fix: lp-tile-fix tile-final
	signoff run signoff/vtc_tile_fix.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-fix: lp-cluster-fix cluster-final
	signoff run signoff/vtc_cluster_fix.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.5: both grades laid out again for power, with the 1.4 layouts
# that its own checks compare with, the workload check and the proofs of the
# power changes
signoff-1.5: signoff-tile-1500-lp signoff-cluster-1500-lp signoff-tile-lp signoff-cluster-lp
	$(MAKE) metal-cluster-1500_metal metal-cluster-metal
	$(MAKE) lp-checks-1500_lp lp-checks-lp check-workload proof-lp

signoff-tile-1500-lp: lp-tile-1500_lp tile-final
	signoff run signoff/vtc_tile_1500_lp.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-1500-lp: lp-cluster-1500_lp cluster-final
	signoff run signoff/vtc_cluster_1500_lp.toml -j 8 $(SIGNOFF_ARGS)

signoff-tile-lp: lp-tile-lp tile-final
	signoff run signoff/vtc_tile_lp.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-lp: lp-cluster-lp cluster-final
	signoff run signoff/vtc_cluster_lp.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.4, the metal-only change of both 1.3 grades, as it was signed off
signoff-1.4: signoff-tile-1500-metal signoff-cluster-1500-metal signoff-tile-metal signoff-cluster-metal
	$(MAKE) metal-checks-1500_metal metal-checks-metal

signoff-tile-1500-metal: metal-tile-1500_metal tile-final
	signoff run signoff/vtc_tile_1500_metal.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-1500-metal: metal-cluster-1500_metal cluster-final
	signoff run signoff/vtc_cluster_1500_metal.toml -j 8 $(SIGNOFF_ARGS)

signoff-tile-metal: metal-tile-metal tile-final
	signoff run signoff/vtc_tile_metal.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-metal: metal-cluster-metal cluster-final
	signoff run signoff/vtc_cluster_metal.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.3, spare groups in both grades, as it was signed off
signoff-1.3: signoff-tile-1500-spare signoff-cluster-1500-spare signoff-tile-spare signoff-cluster-spare
	$(MAKE) spare-checks-1500_spare spare-checks-spare

signoff-tile-1500-spare: spare-tile-1500_spare tile-final
	signoff run signoff/vtc_tile_1500_spare.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-1500-spare: spare-cluster-1500_spare cluster-final
	signoff run signoff/vtc_cluster_1500_spare.toml -j 8 $(SIGNOFF_ARGS)

signoff-tile-spare: spare-tile-spare tile-final
	signoff run signoff/vtc_tile_spare.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-spare: spare-cluster-spare cluster-final
	signoff run signoff/vtc_cluster_spare.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.2, the 1.50 GHz grade, as it was signed off
signoff-1.2: signoff-tile-1500 signoff-cluster-1500
	$(MAKE) grade-checks

signoff-tile-1500: grade-tile tile-final
	signoff run signoff/vtc_tile_1500.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-1500: grade-cluster cluster-final
	signoff run signoff/vtc_cluster_1500.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.1 as it was signed off
signoff-1.1: signoff-tile-eco signoff-cluster-eco
	$(MAKE) eco-checks

signoff-tile-eco: eco-tile
	signoff run signoff/vtc_tile_eco.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster-eco: eco-cluster
	signoff run signoff/vtc_cluster_eco.toml -j 8 $(SIGNOFF_ARGS)

# Release 1.0 as it was signed off
signoff-1.0: signoff-tile signoff-cluster
	$(MAKE) checks check-ports-cluster check-floorplan-tile check-floorplan-cluster flat-timing \
		equiv-tile equiv-cluster

signoff-tile: tile-final
	signoff run signoff/vtc_tile.toml -j 8 $(SIGNOFF_ARGS)

signoff-cluster: cluster-final
	signoff run signoff/vtc_cluster.toml -j 8 $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*
