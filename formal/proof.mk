# Unbounded proofs on the RTL (make proof-sequencer, make proof-sequencer-selftest)

PROOF_WORK ?= $(BUILD)/proof
PROOF_TIMEOUT ?= 600
SBY ?= sby

.PHONY: proof-sequencer proof-sequencer-selftest

# proof_run NAME SEQUENCER: the job for one copy of vtc_sequencer.sv, then its
# run, whose log ends in the verdict
define proof_run
	mkdir -p $(PROOF_WORK)
	sed -e 's#@RTL@#$(ROOT)/rtl#' -e 's#@FORMAL@#$(ROOT)/formal#' -e 's#@SEQUENCER@#$(abspath $(2))#' \
		formal/sequencer.sby > $(PROOF_WORK)/$(1).sby
	status=0; timeout $(PROOF_TIMEOUT) $(SBY) -f -d $(PROOF_WORK)/$(1) $(PROOF_WORK)/$(1).sby \
		> $(PROOF_WORK)/$(1).log 2>&1 || status=$$?; echo $$status > $(PROOF_WORK)/$(1).rc
	tail -4 $(PROOF_WORK)/$(1).log
endef

# Release 1.0's sequencer and release 1.1's copy. Only PASS counts: a
# counterexample, a time-out or an error fails.
proof-sequencer: eco-src
	$(call proof_run,sequencer_base,rtl/vtc_sequencer.sv)
	$(call proof_run,sequencer_eco,$(ECO_SRC)/rtl/vtc_sequencer.sv)
	@for name in sequencer_base sequencer_eco; do \
		if [ "$$(cat $(PROOF_WORK)/$$name.rc)" = 0 ] && grep -q 'DONE (PASS' $(PROOF_WORK)/$$name.log; then \
			echo "PASS $$name"; \
		else \
			echo "FAIL $$name: see $(PROOF_WORK)/$$name.log"; exit 1; \
		fi; \
	done

# A sequencer whose swap does not wait for the program to finish issuing, so
# that a write-back can enter RD just as the buffers swap. The proof must end
# in a counterexample to the RD property, not in an error or a time-out.
proof-sequencer-selftest:
	mkdir -p $(PROOF_WORK)
	sed 's/assign swap = active && program_complete && /assign swap = active \&\& /' rtl/vtc_sequencer.sv \
		> $(PROOF_WORK)/vtc_sequencer_early_swap.sv
	grep -q 'assign swap = active && (&land_complete)' $(PROOF_WORK)/vtc_sequencer_early_swap.sv
	$(call proof_run,sequencer_early_swap,$(PROOF_WORK)/vtc_sequencer_early_swap.sv)
	@if [ "$$(cat $(PROOF_WORK)/sequencer_early_swap.rc)" = 2 ] && grep -q 'DONE (FAIL' $(PROOF_WORK)/sequencer_early_swap.log \
			&& grep -q 'failed assertion .*vtc_sequencer_props.sv' $(PROOF_WORK)/sequencer_early_swap.log; then \
		echo "PASS sequencer_early_swap: the proof fails with a counterexample"; \
	else \
		echo "FAIL sequencer_early_swap: the proof did not find the planted fault, see $(PROOF_WORK)/sequencer_early_swap.log"; exit 1; \
	fi
