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

# Release 1.0's sequencer and the copies of releases 1.1 and 1.8. Only PASS
# counts: a counterexample, a time-out or an error fails.
proof-sequencer: eco-src fix-src
	$(call proof_run,sequencer_base,rtl/vtc_sequencer.sv)
	$(call proof_run,sequencer_eco,$(ECO_SRC)/rtl/vtc_sequencer.sv)
	$(call proof_run,sequencer_fix,$(FIX_SRC)/rtl/vtc_sequencer.sv)
	@for name in sequencer_base sequencer_eco sequencer_fix; do \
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

# Cluster mutant 98, run control at the tiles through a reset (make proof-run-reset,
# make proof-run-reset-selftest)

RUN_RESET_TIMEOUT ?= 1500
YOSYS ?= yosys

RUN_RESET_TILE_RTL := vtc_clock_gate.sv vtc_tile.sv vtc_tile_regs.sv vtc_sequencer.sv vtc_switch.sv \
	vtc_link_fifo.sv vtc_credit_counter.sv vtc_stream_in.sv vtc_stream_out.sv vtc_store.sv vtc_lane.sv

# Registers that the miter compares under conditions of its own
RUN_RESET_EXEMPT := ^u_sequencer\.(run_q|stop_q|next_word|u_fetch_gate\.u_cell\.open_q)$$|^g_stream_in\[[01]\]\.u_stream_in\.(vector_q|write_vector_q)$$|^u_stream_out\.vector_q$$

.PHONY: proof-run-reset proof-run-reset-selftest

# run_reset_cluster NAME RTL CONTROLLER: the cluster of that copy of the RTL with free tiles
define run_reset_cluster
	mkdir -p $(PROOF_WORK)
	sed -e 's#@RTL@#$(abspath $(2))#' -e 's#@CONTROLLER@#$(abspath $(3))#' -e 's#@FORMAL@#$(ROOT)/formal#' \
		formal/run_reset_cluster.sby > $(PROOF_WORK)/$(1).sby
	status=0; timeout $(PROOF_TIMEOUT) $(SBY) -f -d $(PROOF_WORK)/$(1) $(PROOF_WORK)/$(1).sby \
		> $(PROOF_WORK)/$(1).log 2>&1 || status=$$?; echo $$status > $(PROOF_WORK)/$(1).rc
	tail -4 $(PROOF_WORK)/$(1).log
endef

# run_reset_registers RTL LIST: the Yosys script that lists the tile's flip-flops and latches
run_reset_registers = read_slang $(addprefix $(1)/,$(RUN_RESET_TILE_RTL)) formal/clock_gate_cell.sv \
	formal/vtc_multiplier_free.sv --top vtc_tile; prep -top vtc_tile; opt_clean; \
	tee -q -o $(2) select -list t:*ff* t:*latch* %x:+[Q] w:* %i

# run_reset_tile_files NAME RTL: the mutant of that copy's sequencer and tile, and the tile's
# registers as the miter's lists, all of them for the start and the non-exempt ones throughout
define run_reset_tile_files
	rm -rf $(PROOF_WORK)/$(1)_src
	mkdir -p $(PROOF_WORK)/$(1)_src
	sed -e 's/^module vtc_sequencer (/module vtc_sequencer_mutant (/' \
		-e '/if (!rst_n) begin/{N;s/if (!rst_n) begin\(\n *run_q <= 1.b0;\)/if (!1) begin\1/}' \
		$(2)/vtc_sequencer.sv > $(PROOF_WORK)/$(1)_src/vtc_sequencer_mutant.sv
	grep -q '^module vtc_sequencer_mutant (' $(PROOF_WORK)/$(1)_src/vtc_sequencer_mutant.sv
	test "$$(grep -c 'if (!1) begin' $(PROOF_WORK)/$(1)_src/vtc_sequencer_mutant.sv)" = 1
	grep -A1 'if (!1) begin' $(PROOF_WORK)/$(1)_src/vtc_sequencer_mutant.sv | grep -q 'run_q <= 1.b0;'
	sed -e 's/^module vtc_tile #(/module vtc_tile_mutant #(/' \
		-e 's/^  vtc_sequencer u_sequencer (/  vtc_sequencer_mutant u_sequencer (/' \
		$(2)/vtc_tile.sv > $(PROOF_WORK)/$(1)_src/vtc_tile_mutant.sv
	grep -q '^module vtc_tile_mutant #(' $(PROOF_WORK)/$(1)_src/vtc_tile_mutant.sv
	grep -q '^  vtc_sequencer_mutant u_sequencer (' $(PROOF_WORK)/$(1)_src/vtc_tile_mutant.sv
	$(YOSYS) -q -l $(PROOF_WORK)/$(1)_src/registers.log \
		-p '$(call run_reset_registers,$(2),$(PROOF_WORK)/$(1)_src/registers.txt)'
	sed -e 's#^vtc_tile/##' -e 's#^\$$driver\$$##' $(PROOF_WORK)/$(1)_src/registers.txt | sort -u \
		> $(PROOF_WORK)/$(1)_src/registers.list
	! grep -q '\$$' $(PROOF_WORK)/$(1)_src/registers.list
	test "$$(grep -c -E '$(RUN_RESET_EXEMPT)' $(PROOF_WORK)/$(1)_src/registers.list)" = 9
	sed 's#.*#      assume (u_original.& == u_mutant.&);#' $(PROOF_WORK)/$(1)_src/registers.list \
		> $(PROOF_WORK)/$(1)_src/run_reset_init.svh
	grep -v -E '$(RUN_RESET_EXEMPT)' $(PROOF_WORK)/$(1)_src/registers.list \
		| sed 's#.*#    assert (u_original.& == u_mutant.&);#' > $(PROOF_WORK)/$(1)_src/run_reset_equal.svh
endef

# run_reset_tile NAME RTL MITER DEPTH: the miter of that copy's tile against its mutant
define run_reset_tile
	sed -e 's#@RTL@#$(abspath $(2))#' -e 's#@FORMAL@#$(ROOT)/formal#' -e 's#@WORK@#$(abspath $(PROOF_WORK))/$(1)_src#' \
		-e 's#@MITER@#$(abspath $(3))#' -e 's#@DEPTH@#$(4)#' formal/run_reset_tile.sby > $(PROOF_WORK)/$(1).sby
	status=0; timeout $(RUN_RESET_TIMEOUT) $(SBY) -f -d $(PROOF_WORK)/$(1) $(PROOF_WORK)/$(1).sby \
		> $(PROOF_WORK)/$(1).log 2>&1 || status=$$?; echo $$status > $(PROOF_WORK)/$(1).rc
	tail -4 $(PROOF_WORK)/$(1).log
endef

# Release 1.0's RTL and the copies of releases 1.1 to 1.3, 1.4, 1.5 and 1.8, or those that
# RUN_RESET_COPIES names. Only PASS counts.
RUN_RESET_COPIES ?= base eco metal lp fix
RUN_RESET_RTL_base = rtl
RUN_RESET_RTL_eco = $(ECO_SRC)/rtl
RUN_RESET_RTL_metal = $(METAL_SRC)/rtl
RUN_RESET_RTL_lp = $(LP_SRC)/rtl
RUN_RESET_RTL_fix = $(FIX_SRC)/rtl

define run_reset_copy
.PHONY: proof-run-reset-$(1)
proof-run-reset-$(1): eco-src metal-src lp-src $(if $(filter fix,$(1)),fix-src)
	$$(call run_reset_cluster,run_reset_cluster_$(1),$$(RUN_RESET_RTL_$(1)),$$(RUN_RESET_RTL_$(1))/vtc_controller.sv)
	$$(call run_reset_tile_files,run_reset_tile_$(1),$$(RUN_RESET_RTL_$(1)))
	$$(call run_reset_tile,run_reset_tile_$(1),$$(RUN_RESET_RTL_$(1)),formal/vtc_tile_run_reset.sv,3)
	@for name in run_reset_cluster_$(1) run_reset_tile_$(1); do \
		if [ "$$$$(cat $$(PROOF_WORK)/$$$$name.rc)" = 0 ] && grep -q 'DONE (PASS' $$(PROOF_WORK)/$$$$name.log; then \
			echo "PASS $$$$name"; \
		else \
			echo "FAIL $$$$name: see $$(PROOF_WORK)/$$$$name.log"; exit 1; \
		fi; \
	done
endef

$(foreach copy,base eco metal lp fix,$(eval $(call run_reset_copy,$(copy))))

proof-run-reset: $(addprefix proof-run-reset-,$(RUN_RESET_COPIES))

# A controller that keeps ctl_run through a reset instead of clearing it, and the miter without
# the run control that the cluster proof gives it. Each must end in a counterexample, not in an
# error or a time-out.
proof-run-reset-selftest:
	mkdir -p $(PROOF_WORK)
	sed 's/ctl_run\[t\] <= 1.b0;/ctl_run[t] <= ctl_run[t];/' rtl/vtc_controller.sv \
		> $(PROOF_WORK)/vtc_controller_run_held.sv
	grep -q 'ctl_run\[t\] <= ctl_run\[t\];' $(PROOF_WORK)/vtc_controller_run_held.sv
	$(call run_reset_cluster,run_reset_cluster_run_held,rtl,$(PROOF_WORK)/vtc_controller_run_held.sv)
	grep -q '^    assume (reset_q\[1:0\] != 2.b00 || (!run_q && !stop_q));' formal/vtc_tile_run_reset.sv
	sed '/^    assume (reset_q\[1:0\] != 2.b00 || (!run_q && !stop_q));/d' formal/vtc_tile_run_reset.sv \
		> $(PROOF_WORK)/vtc_tile_run_reset_run_free.sv
	! grep -q 'assume (reset_q\[1:0\] != 2.b00' $(PROOF_WORK)/vtc_tile_run_reset_run_free.sv
	$(call run_reset_tile_files,run_reset_tile_run_free,rtl)
	$(call run_reset_tile,run_reset_tile_run_free,rtl,$(PROOF_WORK)/vtc_tile_run_reset_run_free.sv,5)
	@if [ "$$(cat $(PROOF_WORK)/run_reset_cluster_run_held.rc)" = 2 ] && grep -q 'DONE (FAIL' $(PROOF_WORK)/run_reset_cluster_run_held.log \
			&& grep -q 'failed assertion .*vtc_run_reset_props.sv' $(PROOF_WORK)/run_reset_cluster_run_held.log; then \
		echo "PASS run_reset_cluster_run_held: the proof fails with a counterexample"; \
	else \
		echo "FAIL run_reset_cluster_run_held: the proof did not find the planted fault, see $(PROOF_WORK)/run_reset_cluster_run_held.log"; exit 1; \
	fi
	@if [ "$$(cat $(PROOF_WORK)/run_reset_tile_run_free.rc)" = 2 ] && grep -q 'DONE (FAIL' $(PROOF_WORK)/run_reset_tile_run_free.log \
			&& grep -q -E 'failed assertion .*(vtc_tile_run_reset.sv|run_reset_equal.svh)' $(PROOF_WORK)/run_reset_tile_run_free.log; then \
		echo "PASS run_reset_tile_run_free: the proof fails with a counterexample"; \
	else \
		echo "FAIL run_reset_tile_run_free: the miter did not show the mutant, see $(PROOF_WORK)/run_reset_tile_run_free.log"; exit 1; \
	fi
