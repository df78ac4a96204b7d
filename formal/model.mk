# Murphi models of the link protocol, the stop of a row and the tile pipeline (make model)

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal)
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 1200
APT_GET ?= apt-get

FORMAL_RUN = FORMAL_BUILD=$(FORMAL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_TIMEOUT=$(MODEL_TIMEOUT) $(FORMAL_DIR)/run_model.sh

.PHONY: model model-faults model-findings model-tools

# rumur is not on a new machine or in CI
model-tools:
	@command -v rumur >/dev/null 2>&1 || { $(APT_GET) update && $(APT_GET) install -y rumur; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler" >&2; exit 1; }

model: model-tools
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-no-reset pass RESETS=0
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link pass
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-1 pass ROW=1
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-2 pass ROW=2
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-3 pass ROW=3
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-4 pass ROW=4
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline pass

# Each broken rule must be caught by the property named here.
model-faults: model-tools
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-1 'invariant "a write-back in flight owns its vector"' RESETS=0 FAULT=1
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-2 'invariant "a result still to be drained is kept"' RESETS=0 FAULT=2
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-3 "drain read a vector that is not its block's result" RESETS=0 FAULT=3
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-4 'credits conserved' RESETS=0 FAULT=4
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-5 'credit pulse reached a' RESETS=0 FAULT=5
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-6 'stopped tile still holds a landed block' RESETS=0 FAULT=6
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-fault-10 'beat reached a closed landing' RESETS=0 FAULT=10
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-1 deadlock ROW=1 FAULT=1
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-2 'beat reached a closed landing or a stopped tile' ROW=1 FAULT=2
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-3 'beat sent on a closed link' ROW=1 FAULT=3
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-4 'beat sent on a closed link' ROW=1 FAULT=4
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-5 'a block was still in the row when the stop completed' ROW=2 FAULT=5
	$(FORMAL_RUN) $(FORMAL_DIR)/row.m row-fault-6 'a beat waited in an output buffer when the stop completed' ROW=1 FAULT=6
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-1 'write-back and landing wrote one vector in the same cycle' FAULT=1
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-2 'read did not return the newest write in program order' FAULT=2
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-3 'read did not return the newest write in program order' FAULT=3
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-4 'read did not return the newest write in program order' FAULT=4
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-5 'drain sent a value that is not the final result' FAULT=5
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-fault-6 'drain sent a value that is not the final result' FAULT=6

# Literal readings of the interface specification that the models reject
model-findings: model-tools
	$(FORMAL_RUN) $(FORMAL_DIR)/link.m link-literal-7 deadlock RESETS=0 FAULT=7
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-literal-7 'read did not return the newest write in program order' FAULT=7
	$(FORMAL_RUN) $(FORMAL_DIR)/pipeline.m pipeline-literal-8 'liveness property "passes keep completing" violated' FAULT=8
