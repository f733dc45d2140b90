# ============================================================================
# gating.mk : register file clock gating check and its case
# ============================================================================

GATING_DIR      ?= build/regfile_gating
GATING_CASE_DIR ?= build/regfile_gating_case
GATING_JOBS     ?= 4

.PHONY: regfile-gating regfile-gating-case

regfile-gating:
	@mkdir -p $(GATING_DIR)
	scripts/regfile_gating --build $(GATING_DIR) --jobs $(GATING_JOBS) --rates $(GATING_DIR)/rates.txt

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# Same as in checks.mk, for a run of this file alone
ifndef expect_failure
define expect_failure
	@if $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed"; exit 1; \
	elif ! grep -q -E '$(2)' $(CASES_DIR)/$(1).log; then \
	  echo "FAIL $(1): no line '$(2)'"; tail -5 $(CASES_DIR)/$(1).log; exit 1; \
	else \
	  echo "PASS $(1): $$(grep -m 1 -E '$(2)' $(CASES_DIR)/$(1).log)"; \
	fi
endef
endif

# The patch goes to a copy of the RTL, and the bench must still build and
# reach the gates for the case to count.
regfile-gating-case: CASES_DIR := $(GATING_CASE_DIR)
regfile-gating-case:
	rm -rf $(GATING_CASE_DIR)/rtl
	mkdir -p $(GATING_CASE_DIR)
	cp -r rtl $(GATING_CASE_DIR)/rtl
	patch -p1 -s -d $(GATING_CASE_DIR) < tests/cases/regfile_gating/read_gate_stuck.patch
	$(call expect_failure,regfile_gating_read_gate_stuck,^FAIL regfile_gating: workload_seed1: ssu_tb\.dut\.u_chan[0-7]\.u_queue_ram\.u_meta read_clock: , \
	  scripts/regfile_gating --rtl-dir $(GATING_CASE_DIR)/rtl --build $(GATING_CASE_DIR) --jobs $(GATING_JOBS))
