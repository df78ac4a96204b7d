# Spare-cell groups of the release 1.3 layouts

BUILD ?= build
PYTHON ?= python3

SPARES_WORK := $(BUILD)/check_spares
SPARES_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
SPARES_VARIANT ?= 1500_spare
SPARES_TILE_RESULTS ?= $(BUILD)/vtc_tile/results/asap7/vtc_tile/$(SPARES_VARIANT)
SPARES_CLUSTER_RESULTS ?= $(BUILD)/vtc_cluster/results/asap7/vtc_cluster/$(SPARES_VARIANT)

# Each may list more than one DEF, and each DEF is checked in turn.
SPARES_TILE_DEF ?= $(BUILD)/vtc_tile/placed_$(SPARES_VARIANT).def $(SPARES_TILE_RESULTS)/6_final.def
SPARES_CLUSTER_DEF ?= $(SPARES_CLUSTER_RESULTS)/3_place.def $(SPARES_CLUSTER_RESULTS)/6_final.def
SPARES_TILE_LEFS ?= $(addprefix $(SPARES_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SPARES_TILE_LEF ?= $(SPARES_TILE_RESULTS)/vtc_tile.lef
SPARES_CLUSTER_LEFS ?= $(SPARES_TILE_LEFS) $(SPARES_TILE_LEF)
SPARES_SELFTEST_DEF ?= $(BUILD)/vtc_tile/placed_$(SPARES_VARIANT).def
SPARES_CHECK = $(PYTHON) scripts/check_spares.py

# The groups' mix of cells, as check_spares.py names it. Left empty, the
# script takes the 1.3 mix.
SPARES_MIX ?=

.PHONY: check-spares-tile check-spares-cluster check-spares-selftest check-spares-used-selftest

# $(1) file that must exist, $(2) what it is
spares_need = test -n "$(1)" && test -f "$(1)" || { echo "FAIL no $(2) ($(1))"; exit 1; }

# $(1) log, $(2) text that the failure prints, $(3) the check on a broken input
define spares_expect_fail
	@if $(3) > $(1) 2>&1; then echo "FAIL the spare check passed $(1)"; exit 1; fi
	@grep -q '$(2)' $(1) || { echo "FAIL the spare check failed without '$(2)' ($(1))"; tail -5 $(1); exit 1; }
	@echo "pass: $(notdir $(1)) fails as it should:"; grep '^FAIL' $(1) | sed 's/^/    /'
endef

# $(1) level, $(2) DEF, $(3) LEF files. The group table of each DEF is named
# after the DEF's folder and file.
define spares_run
	@$(call spares_need,$(2),$(1) DEF)
	$(SPARES_CHECK) $(1) $(2) $(addprefix --lef ,$(3)) $(if $(SPARES_MIX),--mix $(SPARES_MIX)) \
		--table $(SPARES_WORK)/$(1)_$(notdir $(patsubst %/,%,$(dir $(2))))_$(notdir $(basename $(2)))_groups.rst

endef

# The layouts are only read, so they are not prerequisites and no target here
# starts a flow.
check-spares-tile:
	@test -n "$(strip $(SPARES_TILE_DEF))" || { echo "FAIL SPARES_TILE_DEF is empty"; exit 1; }
	@mkdir -p $(SPARES_WORK)
	$(foreach def,$(SPARES_TILE_DEF),$(call spares_run,tile,$(def),$(SPARES_TILE_LEFS)))

check-spares-cluster:
	@test -n "$(strip $(SPARES_CLUSTER_DEF))" || { echo "FAIL SPARES_CLUSTER_DEF is empty"; exit 1; }
	@$(call spares_need,$(SPARES_TILE_LEF),tile LEF)
	@mkdir -p $(SPARES_WORK)
	$(foreach def,$(SPARES_CLUSTER_DEF),$(call spares_run,cluster,$(def),$(SPARES_CLUSTER_LEFS)))

# Broken copies of a good placed tile: the corner group g00 taken out with its
# nets, the flop of g12 taken off its chain (SI tied low, the chain bridged
# around it), the file cut short, and the SLVT cells' LEF left out. The copy
# must pass first, so that each failure comes from its own edit. An interior
# group is not used for the removal because the Manhattan distance rule alone
# does not see it gone: its neighbours reach its whole square.
SPARES_CASES = $(SPARES_WORK)/selftest
SPARES_GOOD_LEFS = $(addprefix --lef ,$(SPARES_TILE_LEFS))
SPARES_MIX_OPTION = $(if $(SPARES_MIX),--mix $(SPARES_MIX))

check-spares-selftest:
	@$(call spares_need,$(SPARES_SELFTEST_DEF),good tile DEF)
	@mkdir -p $(SPARES_CASES)
	@$(SPARES_CHECK) tile $(SPARES_SELFTEST_DEF) $(SPARES_GOOD_LEFS) $(SPARES_MIX_OPTION) > $(SPARES_CASES)/good.log 2>&1 \
		|| { echo "FAIL the unedited $(SPARES_SELFTEST_DEF) fails, see $(SPARES_CASES)/good.log"; exit 1; }
	@echo "pass: $(SPARES_SELFTEST_DEF) passes unedited"
	$(SPARES_CHECK) mutate $(SPARES_SELFTEST_DEF) $(SPARES_CASES)/group_removed.def --group 0 --kind remove
	$(SPARES_CHECK) mutate $(SPARES_SELFTEST_DEF) $(SPARES_CASES)/flop_unchained.def --group 12 --kind unchain
	head -n 2000 $(SPARES_SELFTEST_DEF) > $(SPARES_CASES)/cut_short.def
	$(call spares_expect_fail,$(SPARES_CASES)/group_removed.log,FAIL g00: missing,\
		$(SPARES_CHECK) tile $(SPARES_CASES)/group_removed.def $(SPARES_GOOD_LEFS) $(SPARES_MIX_OPTION))
	@grep -q 'cells farther than 12.5 um' $(SPARES_CASES)/group_removed.log \
		|| { echo "FAIL the distance rule passed without g00"; exit 1; }
	$(call spares_expect_fail,$(SPARES_CASES)/flop_unchained.log,FAIL spare_g12_sdfh_1: in no scan chain,\
		$(SPARES_CHECK) tile $(SPARES_CASES)/flop_unchained.def $(SPARES_GOOD_LEFS) $(SPARES_MIX_OPTION))
	$(call spares_expect_fail,$(SPARES_CASES)/cut_short.log,FAIL cannot check,\
		$(SPARES_CHECK) tile $(SPARES_CASES)/cut_short.def $(SPARES_GOOD_LEFS) $(SPARES_MIX_OPTION))
	$(call spares_expect_fail,$(SPARES_CASES)/no_slvt_lef.log,masters not in the LEF files,\
		$(SPARES_CHECK) tile $(SPARES_SELFTEST_DEF) $(addprefix --lef ,$(filter-out %_SL_1x_220121a.lef,$(SPARES_TILE_LEFS))))
	@echo "spare check self-test passed: every broken input fails"

# Spare cells taken into use by a metal-only change. By default the good pair
# is a copy of the placed tile with the first NAND2 and NAND3 of g07 in use
# (the NAND3's C input left high on purpose); CI sets SPARES_USED_DEF and
# SPARES_USED_LIST to the 1.50 GHz release 1.4 tile and its list. The broken
# lists name a free cell, which is still tied, leave out a used one, which is
# not, and name an instance that is no spare cell and a spare cell that is
# not there.
SPARES_USED_CASES = $(SPARES_WORK)/used
SPARES_USED_COPY = $(SPARES_USED_CASES)/used.def
SPARES_USED_DEF ?= $(SPARES_USED_COPY)
SPARES_USED_LIST ?= $(SPARES_USED_CASES)/used.txt
SPARES_USED_LEVEL ?= tile
SPARES_USED_LEFS ?= $(SPARES_TILE_LEFS)
SPARES_USED_CHECK = $(SPARES_CHECK) $(SPARES_USED_LEVEL) $(SPARES_USED_DEF) $(addprefix --lef ,$(SPARES_USED_LEFS))
SPARES_USED_BREAK = $(SPARES_CHECK) mutate-list $(SPARES_USED_LIST) $(SPARES_USED_DEF)

check-spares-used-selftest:
	@mkdir -p $(SPARES_USED_CASES)
ifeq ($(strip $(SPARES_USED_DEF)),$(SPARES_USED_COPY))
	@$(call spares_need,$(SPARES_SELFTEST_DEF),good tile DEF)
	$(SPARES_CHECK) mutate $(SPARES_SELFTEST_DEF) $(SPARES_USED_COPY) --group 7 --kind use $(SPARES_GOOD_LEFS) \
		--list $(SPARES_USED_CASES)/used.txt
endif
	@$(call spares_need,$(SPARES_USED_DEF),changed DEF)
	@$(call spares_need,$(SPARES_USED_LIST),list of used cells)
	@$(SPARES_USED_CHECK) --used $(SPARES_USED_LIST) > $(SPARES_USED_CASES)/good.log 2>&1 \
		|| { echo "FAIL $(SPARES_USED_DEF) fails with $(SPARES_USED_LIST), see $(SPARES_USED_CASES)/good.log"; exit 1; }
	@echo "pass: $(SPARES_USED_DEF) passes with $(SPARES_USED_LIST):"
	@grep '^spare cells used' $(SPARES_USED_CASES)/good.log | sed 's/^/    /'
	$(SPARES_USED_BREAK) $(SPARES_USED_CASES)/free_listed.txt --kind add-free
	$(SPARES_USED_BREAK) $(SPARES_USED_CASES)/used_unlisted.txt --kind drop-used
	$(SPARES_USED_BREAK) $(SPARES_USED_CASES)/strangers_listed.txt --kind add-unknown
	$(call spares_expect_fail,$(SPARES_USED_CASES)/free_listed.log,but listed as used,\
		$(SPARES_USED_CHECK) --used $(SPARES_USED_CASES)/free_listed.txt)
	$(call spares_expect_fail,$(SPARES_USED_CASES)/used_unlisted.log,wants the group,\
		$(SPARES_USED_CHECK) --used $(SPARES_USED_CASES)/used_unlisted.txt)
	$(call spares_expect_fail,$(SPARES_USED_CASES)/strangers_listed.log,but not a spare cell,\
		$(SPARES_USED_CHECK) --used $(SPARES_USED_CASES)/strangers_listed.txt)
	@grep -q 'but not in the DEF' $(SPARES_USED_CASES)/strangers_listed.log \
		|| { echo "FAIL a listed cell that is not in the DEF passed"; exit 1; }
	@echo "used spare check self-test passed: every broken list fails"
