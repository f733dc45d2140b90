# ============================================================================
# handoff.mk : pin tables and GDS read-back of the final top
# ============================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_CASES_DIR  = $(patsubst %/,%,$(HANDOFF_DIR))_cases
HANDOFF_TOP_DEF   ?= build/ssu_top/final/ssu_top.def
HANDOFF_TOP_GDS   ?= build/ssu_top/final/ssu_top.gds
HANDOFF_TIMEOUT   ?= 20m

# The read-back needs the klayout module, which the plain python3 lacks
LAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: handoff-pins handoff-gds handoff-cases

# These targets only read the final layouts and never rebuild them, so the
# final files are not prerequisites. A missing file fails the script.

# ----------------------------------------------------------------------------
# Pin tables
# ----------------------------------------------------------------------------

handoff-pins:
	mkdir -p $(HANDOFF_DIR)
	timeout $(HANDOFF_TIMEOUT) scripts/pin_tables $(HANDOFF_TOP_DEF) --out $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# GDS read-back
# ----------------------------------------------------------------------------

handoff-gds:
	test -n "$(LAYOUT_PYTHON)"
	mkdir -p $(HANDOFF_DIR)
	timeout $(HANDOFF_TIMEOUT) $(LAYOUT_PYTHON) scripts/gds_readback --gds $(HANDOFF_TOP_GDS) \
	  --def $(HANDOFF_TOP_DEF) --report $(HANDOFF_DIR)/ssu_top_gds_readback.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case spoils a copy of a final layout, and the check must fail on it
# with the line named on the case's 'expect:' line. The copies are removed
# once checked, because each holds some 300 MB.
# $(1) case file, $(2) command that writes the copy, $(3) check
define handoff_case
	name=$$(basename $(1) | sed 's/\.[a-z]*$$//'); \
	expect=$$(sed -n 's/^# expect: //p' $(1)); \
	log=$(HANDOFF_CASES_DIR)/$$name.log; \
	if [ -z "$$expect" ]; then \
	  echo "FAIL $$name: no expect line"; failed=$$((failed + 1)); \
	elif ! { $(2); } 2> $(HANDOFF_CASES_DIR)/$$name.spoil.log; then \
	  echo "FAIL $$name: the copy was not written"; tail -5 $(HANDOFF_CASES_DIR)/$$name.spoil.log; \
	  failed=$$((failed + 1)); \
	elif timeout $(HANDOFF_TIMEOUT) $(3) > $$log 2>&1; then \
	  echo "FAIL $$name: the check passed"; failed=$$((failed + 1)); \
	elif ! grep -q -E "$$expect" $$log; then \
	  echo "FAIL $$name: no line '$$expect'"; tail -5 $$log; failed=$$((failed + 1)); \
	else \
	  echo "PASS $$name: $$(grep -m 1 -E "$$expect" $$log)"; passed=$$((passed + 1)); \
	fi; \
	rm -f $(HANDOFF_CASES_DIR)/$$name.def $(HANDOFF_CASES_DIR)/$$name.gds
endef

PIN_CASES := $(sort $(wildcard tests/cases/pin_tables/*.sed))
GDS_CASES := $(sort $(wildcard tests/cases/gds_readback/*.py))

handoff-cases:
	test -n "$(LAYOUT_PYTHON)"
	test -s $(HANDOFF_TOP_DEF)
	test -s $(HANDOFF_TOP_GDS)
	mkdir -p $(HANDOFF_CASES_DIR)
	@passed=0; failed=0; \
	for case in $(PIN_CASES); do \
	  $(call handoff_case,$$case, \
	    sed -f $$case $(HANDOFF_TOP_DEF) > $(HANDOFF_CASES_DIR)/$$name.def, \
	    scripts/pin_tables $(HANDOFF_CASES_DIR)/$$name.def --out $(HANDOFF_CASES_DIR)/$$name); \
	done; \
	for case in $(GDS_CASES); do \
	  $(call handoff_case,$$case, \
	    env CASE_IN=$(HANDOFF_TOP_GDS) CASE_OUT=$(HANDOFF_CASES_DIR)/$$name.gds $(LAYOUT_PYTHON) $$case, \
	    $(LAYOUT_PYTHON) scripts/gds_readback --gds $(HANDOFF_CASES_DIR)/$$name.gds --def $(HANDOFF_TOP_DEF)); \
	done; \
	echo "$$passed cases failed their check as expected, $$failed did not"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(PIN_CASES) $(GDS_CASES)) -a $$passed -gt 0
