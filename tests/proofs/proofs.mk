# ============================================================================
# proofs.mk : mutant equivalence proofs
# ============================================================================

PROOF_DIR      ?= build/proofs
PROOF_GATE_LIB ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export PROOF_GATE_LIB

.PHONY: proof-gate-lemma proof-mutant-window proof-cases

# Clock gate wrapper against a register enable
proof-gate-lemma:
	@mkdir -p $(PROOF_DIR)
	@if timeout 300 sby -f -d $(PROOF_DIR)/gate_lemma tests/proofs/gate_lemma.sby > $(PROOF_DIR)/gate_lemma.log 2>&1 \
	    && grep -q 'DONE (PASS, rc=0)' $(PROOF_DIR)/gate_lemma.log; then \
	  echo "PASS proof_gate_lemma: gated register equal to an enabled one"; \
	else \
	  tail -5 $(PROOF_DIR)/gate_lemma.log; \
	  echo "FAIL proof_gate_lemma: see $(PROOF_DIR)/gate_lemma.log"; exit 1; \
	fi

# Mutant 20 of the partition's draw
proof-mutant-window: proof-gate-lemma
	tests/proofs/prove_window_mutant.sh tests/proofs/window_entry_14.sed $(PROOF_DIR)/window_entry_14

# A mutation that changes an output must be rejected
proof-cases:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,proof_window_entry_0_any_load,^FAIL proof_mutant_window window_entry_0_any_load: counterexample, \
	  tests/proofs/prove_window_mutant.sh tests/cases/proof_mutant_window/window_entry_0_any_load.sed \
	    $(PROOF_DIR)/window_entry_0_any_load)

.PHONY: proof-regfile-mutant proof-regfile-mutant-case

# Macro read enable pin tied high
proof-regfile-mutant:
	tests/proofs/prove_regfile_mutant.sh tests/proofs/regfile_ren_in_stuck.sed $(PROOF_DIR)/regfile_ren_in_stuck

# Mutations that change read_data must be rejected. The second differs only
# in stored words, so its counterexample has to write and then read.
proof-regfile-mutant-case:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,proof_regfile_ren_in_stuck_low,^FAIL proof_regfile_mutant ren_in_stuck_low: counterexample, \
	  tests/proofs/prove_regfile_mutant.sh tests/cases/proof_regfile_mutant/ren_in_stuck_low.sed \
	    $(PROOF_DIR)/ren_in_stuck_low)
	$(call expect_failure,proof_regfile_write_mask_dropped,^FAIL proof_regfile_mutant write_mask_dropped: counterexample, \
	  tests/proofs/prove_regfile_mutant.sh tests/cases/proof_regfile_mutant/write_mask_dropped.sed \
	    $(PROOF_DIR)/write_mask_dropped)
