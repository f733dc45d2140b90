# ============================================================================
# model.mk : protocol models and credit loop model
# ============================================================================

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4

MURPHI_RUN     = bash $(MODEL_DIR)/murphi/run.sh
MESSAGES_MODEL = $(MODEL_DIR)/murphi/ssu_messages.m
SELECT_MODEL   = $(MODEL_DIR)/murphi/ssu_select.m
CREDIT_LOOP    = python3 $(MODEL_DIR)/credit_loop/credit_loop.py --threads $(MODEL_THREADS)

.PHONY: model model-rumur model-murphi model-murphi-faults model-credit-loop

model: model-murphi model-murphi-faults model-credit-loop

# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

model-rumur:
	command -v rumur > /dev/null || apt-get install -y rumur || \
	  (apt-get update && apt-get install -y rumur)

# ----------------------------------------------------------------------------
# Murphi models, fixed design
# ----------------------------------------------------------------------------

# The select pipeline runs with the earliest reuse of a gathered window entry
# and again with the refill taking its entry at the read.
model-murphi: model-rumur
	$(MURPHI_RUN) $(MESSAGES_MODEL) $(MODEL_OUT)/murphi stuck $(MODEL_THREADS)
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off $(MODEL_THREADS)
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off $(MODEL_THREADS) RESERVE_AT_READ

# ----------------------------------------------------------------------------
# Murphi models, review faults restored (each must be found)
# ----------------------------------------------------------------------------

# One thread keeps each counterexample the shortest and the same every run.
model-murphi-faults: model-rumur
	$(MURPHI_RUN) $(MESSAGES_MODEL) $(MODEL_OUT)/murphi stuck 1 \
	  FAULT_IB_ANY "write lands after a younger write of the same port"
	$(MURPHI_RUN) $(MESSAGES_MODEL) $(MODEL_OUT)/murphi stuck 1 \
	  FAULT_REISSUE "host credits, buffer entries and owed credits add up to the depth"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  FAULT_R2 "merged byte is not the youngest write of its line"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  FAULT_R4 "selection is not the oldest hitting entry"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  FAULT_R4_NOTICE "selection is not the oldest hitting entry"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  RESERVE_AT_READ,FAULT_R2 "egress writes a byte again or over a younger write"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  RESERVE_AT_READ,FAULT_R4 "selection is not the oldest hitting entry"
	$(MURPHI_RUN) $(SELECT_MODEL) $(MODEL_OUT)/murphi off 1 \
	  RESERVE_AT_READ,FAULT_R4_NOTICE "selection is not the oldest hitting entry"

# ----------------------------------------------------------------------------
# Credit loop and allocator throughput
# ----------------------------------------------------------------------------

# The second run has one allocator iteration and must miss the target.
model-credit-loop:
	mkdir -p $(MODEL_OUT)
	status=0; $(CREDIT_LOOP) > $(MODEL_OUT)/credit_loop.log || status=$$?; \
	  cat $(MODEL_OUT)/credit_loop.log; exit $$status
	status=0; $(CREDIT_LOOP) --iterations 1 --depths 12 --turnarounds 4 \
	  > $(MODEL_OUT)/credit_loop_one_iteration.log || status=$$?; \
	  cat $(MODEL_OUT)/credit_loop_one_iteration.log; \
	  test $$status -eq 1 && grep -q "is below" $(MODEL_OUT)/credit_loop_one_iteration.log
	@echo "PASS credit_loop: the check fails with one allocator iteration"
