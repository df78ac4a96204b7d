# Release 1.5 against release 1.4 (make proof-lp, make proof-lp-selftest), and the invariant on
# the 1.8 copy (make proof-fix)

LP_PROOF_WORK ?= $(BUILD)/proof/lp
LP_PROOF_RTL ?= $(LP_SRC)/rtl
LP_PROOF_TIMEOUT ?= 600
YOSYS ?= yosys
SBY ?= sby

.PHONY: proof-lp proof-lp-selftest

# lp_invariant NAME RTL: the swap-count invariant on that copy of the 1.5 controller, one
# assertion per count. Only PASS counts. A counterexample has a FAIL line of its own, apart
# from errors and time-outs.
define lp_invariant
	mkdir -p $(LP_PROOF_WORK)
	sed -e 's#@RTL@#$(abspath $(2))#' -e 's#@FORMAL@#$(ROOT)/formal#' formal/lp_swaps_hold.sby \
		> $(LP_PROOF_WORK)/$(1).sby
	status=0; timeout $(LP_PROOF_TIMEOUT) $(SBY) -f -d $(LP_PROOF_WORK)/$(1) $(LP_PROOF_WORK)/$(1).sby \
		> $(LP_PROOF_WORK)/$(1).log 2>&1 || status=$$?; echo $$status > $(LP_PROOF_WORK)/$(1).rc
	@if [ "$$(cat $(LP_PROOF_WORK)/$(1).rc)" = 0 ] && grep -q 'DONE (PASS' $(LP_PROOF_WORK)/$(1).log \
			&& [ "$$(grep -c 'cell .assert' $(LP_PROOF_WORK)/$(1)/model/design_prep.il)" = 12 ]; then \
		echo "PASS $(1)"; \
	elif [ "$$(cat $(LP_PROOF_WORK)/$(1).rc)" = 2 ] && grep -q 'DONE (FAIL' $(LP_PROOF_WORK)/$(1).log \
			&& grep -q 'failed assertion .*lp_swaps_hold.sv' $(LP_PROOF_WORK)/$(1).log; then \
		grep 'failed assertion' $(LP_PROOF_WORK)/$(1).log | head -2; \
		echo "FAIL $(1): counterexample to the swap-count invariant, see $(LP_PROOF_WORK)/$(1)"; exit 1; \
	else \
		tail -4 $(LP_PROOF_WORK)/$(1).log; \
		echo "FAIL $(1): no verdict, see $(LP_PROOF_WORK)/$(1).log"; exit 1; \
	fi
endef

# lp_matched NAME TOP RTL INVARIANTS PAIRS ASSUMPTIONS: the register-matched proof of that copy
# of the 1.5 RTL against the 1.4 copy at TOP. It passes only if every pair is proven, the two
# copies have the same registers on the same clocks, and ASSUMPTIONS invariants went in.
define lp_matched
	rm -rf $(LP_PROOF_WORK)/$(1)
	mkdir -p $(LP_PROOF_WORK)/$(1)
	gold="$$(echo $(abspath $(METAL_SRC)/rtl)/*.sv)"; gate="$$(echo $(abspath $(3))/*.sv)"; \
	sed -e 's#@FORMAL@#$(ROOT)/formal#g' -e 's#@TOP@#$(2)#g' -e 's#@WORK@#$(abspath $(LP_PROOF_WORK))/$(1)#g' \
		-e "s#@GOLD@#$$gold#" -e "s#@GATE@#$$gate#" -e 's#@INVARIANTS@#$(4)#' -e 's#@PAIRS@#$(5)#' \
		formal/lp_equiv.ys > $(LP_PROOF_WORK)/$(1)/$(1).ys
	status=0; timeout $(LP_PROOF_TIMEOUT) $(YOSYS) -q -l $(LP_PROOF_WORK)/$(1).log -s $(LP_PROOF_WORK)/$(1)/$(1).ys \
		> /dev/null 2>&1 || status=$$?; echo $$status > $(LP_PROOF_WORK)/$(1).rc
	@work=$(LP_PROOF_WORK)/$(1); \
	for list in names registers clk ring_clk; do for side in gold gate; do \
		sort -u $$work/$${side}_$$list.txt > $$work/$${side}_$$list.sorted 2>/dev/null || : > $$work/$${side}_$$list.sorted; \
	done; done; \
	for side in gold gate; do sort -u $$work/$${side}_clk.sorted $$work/$${side}_ring_clk.sorted > $$work/$${side}_clocked.sorted; done; \
	if [ "$$(cat $$work.rc)" = 0 ] && grep -q 'Equivalence successfully proven!' $$work.log \
			&& ! grep -q -E 'Setting undriven|Skipping signal bit' $$work.log \
			&& [ -s $$work/gold_registers.sorted ] \
			&& cmp -s $$work/gold_names.sorted $$work/gate_names.sorted \
			&& cmp -s $$work/gold_clk.sorted $$work/gate_clk.sorted \
			&& cmp -s $$work/gold_ring_clk.sorted $$work/gate_ring_clk.sorted \
			&& cmp -s $$work/gold_clocked.sorted $$work/gold_registers.sorted \
			&& cmp -s $$work/gate_clocked.sorted $$work/gate_registers.sorted \
			&& [ "$$(grep -c . $$work/assumptions.txt)" = $(6) ]; then \
		grep -h 'flip-flops behind' $$work.log | sed 's/^.//'; grep -h 'Found' $$work/status.txt; \
		echo "PASS $(1): $$(grep -c . $$work/gold_registers.sorted) registers paired by name"; \
	else \
		grep -h 'Unproven' $$work/status.txt 2>/dev/null | head -5 || true; \
		diff $$work/gold_names.sorted $$work/gate_names.sorted | head -5 || true; \
		tail -2 $$work.log 2>/dev/null || true; \
		echo "FAIL $(1): see $$work.log and $$work/"; exit 1; \
	fi
endef

# The invariant of each register whose enable changed, then the register-matched proofs, each
# on the invariants proved before it. Only a full PASS of each counts.
proof-lp: lp-src metal-src
	$(call lp_invariant,lp_swaps_hold,$(LP_PROOF_RTL))
	$(call lp_matched,lp_equiv_tile,vtc_tile,$(LP_PROOF_RTL),,,0)
	$(call lp_matched,lp_equiv_cluster,vtc_cluster,$(LP_PROOF_RTL),$(ROOT)/formal/lp_swaps_hold.sv,script $(ROOT)/formal/lp_swaps_pairs.ys,12)

# The swap counts' gate without START, in a copy of the 1.5 RTL. The chain must stop at the
# invariant with a counterexample, not with an error or a time-out.
LP_SELFTEST := $(LP_PROOF_WORK)/gate_without_start

proof-lp-selftest: lp-src metal-src
	rm -rf $(LP_SELFTEST)
	mkdir -p $(LP_SELFTEST)
	cp -r $(LP_SRC)/rtl $(LP_SELFTEST)/
	patch -p$(LP_STRIP) --forward --no-backup-if-mismatch -s -d $(LP_SELFTEST) < eco/lp/faults/swaps_gate_without_start.patch
	grep -q 'enable      (!reset_n || tile_swap\[t\])' $(LP_SELFTEST)/rtl/vtc_controller.sv
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) proof-lp LP_PROOF_RTL=$(LP_SELFTEST)/rtl LP_PROOF_WORK=$(LP_SELFTEST) \
		> $(LP_SELFTEST).log 2>&1 || status=$$?; echo $$status > $(LP_SELFTEST).rc
	@if [ "$$(cat $(LP_SELFTEST).rc)" != 0 ] \
			&& grep -q 'FAIL lp_swaps_hold: counterexample to the swap-count invariant' $(LP_SELFTEST).log \
			&& [ "$$(cat $(LP_SELFTEST)/lp_swaps_hold.rc)" = 2 ] && ! grep -q 'PASS lp_swaps_hold' $(LP_SELFTEST).log; then \
		grep 'failed assertion' $(LP_SELFTEST).log | head -1; \
		echo "PASS gate_without_start: the chain stops at the invariant with a counterexample"; \
	else \
		tail -6 $(LP_SELFTEST).log; \
		echo "FAIL gate_without_start: the proof did not find the planted fault, see $(LP_SELFTEST).log"; exit 1; \
	fi

# Release 1.8 keeps the swap counters of 1.5, so their invariant is proved again on the 1.8 copy
FIX_PROOF_RTL ?= $(FIX_SRC)/rtl

.PHONY: proof-fix

proof-fix: LP_PROOF_WORK = $(BUILD)/proof/fix
proof-fix: fix-src
	$(call lp_invariant,lp_swaps_hold,$(FIX_PROOF_RTL))
