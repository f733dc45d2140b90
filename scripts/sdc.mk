# ============================================================================
# sdc.mk : hand-off constraints, their comparison and clock insertion
# ============================================================================

HANDOFF_DIR ?= build/handoff
SDC_RUN     ?= RUN
SDC_LEVELS  := ssu_top ssu_channel
SDC_MODES   := func shift
SDC_CORNERS := SS TT FF

SDC_FILES          := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(level)-$(mode)))
SDC_SESSIONS       := $(foreach sdc,$(SDC_FILES),$(foreach corner,$(SDC_CORNERS),$(sdc)-$(corner)))
INSERTION_SESSIONS := $(foreach level,$(SDC_LEVELS),$(foreach corner,$(SDC_CORNERS),$(level)-$(corner)))

.PHONY: handoff-sdc clock-insertion sdc-compare sdc-compare-only sdc-cases \
        $(addprefix handoff-arrivals-,$(SDC_SESSIONS)) $(addprefix handoff-sdc-,$(SDC_FILES)) \
        $(addprefix clock-insertion-,$(INSERTION_SESSIONS))

handoff-sdc: $(addprefix handoff-sdc-,$(SDC_FILES)) clock-insertion

# ----------------------------------------------------------------------------
# Hand-off SDCs
# ----------------------------------------------------------------------------

# One session for each level, mode and corner measures the clock arrivals
# that the port budgets count from. A last session writes the mode's SDC.
$(addprefix handoff-arrivals-,$(SDC_SESSIONS)): handoff-arrivals-%:
	$(call run_stage,scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/arrivals/$*.log, \
	  HANDOFF_LEVEL=$(word 1,$(subst -, ,$*)) HANDOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_CORNER=$(word 3,$(subst -, ,$*)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(SDC_RUN))
	grep '^handoff_sdc' $(HANDOFF_DIR)/arrivals/$*.log

$(addprefix handoff-sdc-,$(SDC_FILES)): handoff-sdc-%: $(addprefix handoff-arrivals-%-,$(SDC_CORNERS))
	$(call run_stage,scripts/handoff_sdc.tcl,$(HANDOFF_DIR)/arrivals/$*.log, \
	  HANDOFF_LEVEL=$(word 1,$(subst -, ,$*)) HANDOFF_MODE=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(SDC_RUN))
	grep '^handoff_sdc' $(HANDOFF_DIR)/arrivals/$*.log

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

clock-insertion: $(addprefix clock-insertion-,$(INSERTION_SESSIONS))
	$(call run_stage,scripts/clock_insertion.tcl,$(HANDOFF_DIR)/insertion/table.log, \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RUN=$(SDC_RUN))
	cat $(HANDOFF_DIR)/clock_insertion.txt

$(addprefix clock-insertion-,$(INSERTION_SESSIONS)): clock-insertion-%:
	$(call run_stage,scripts/clock_insertion.tcl,$(HANDOFF_DIR)/insertion/$*.log, \
	  INSERTION_LEVEL=$(word 1,$(subst -, ,$*)) INSERTION_CORNER=$(word 2,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR))

# ----------------------------------------------------------------------------
# Comparison with the project's SDC
# ----------------------------------------------------------------------------

COMPARE_DIR      ?= $(HANDOFF_DIR)/compare
COMPARE_SDC_DIR  ?= $(HANDOFF_DIR)
COMPARE_LEVELS   ?= $(SDC_LEVELS)
COMPARE_MODES    ?= $(SDC_MODES)
COMPARE_CORNERS  := SS FF
COMPARE_SESSIONS  = $(foreach level,$(COMPARE_LEVELS),$(foreach mode,$(COMPARE_MODES), \
                      $(foreach corner,$(COMPARE_CORNERS),$(level)-$(mode)-$(corner)-project \
                      $(level)-$(mode)-$(corner)-handoff)))

# The SDCs are written first, and then compared in a make of their own, so
# that no timing session starts ahead of them.
sdc-compare: $(addprefix handoff-sdc-,$(SDC_FILES))
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc-compare-only

sdc-compare-only: $(addprefix sdc-timing-,$(COMPARE_SESSIONS))
	$(call run_stage,scripts/sdc_compare.tcl,$(COMPARE_DIR)/compare.log, \
	  HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(COMPARE_DIR) COMPARE_LEVELS="$(COMPARE_LEVELS)" \
	  COMPARE_MODES="$(COMPARE_MODES)" COMPARE_CORNERS="$(COMPARE_CORNERS)")
	cat $(COMPARE_DIR)/sdc_compare.txt
	grep -E '^(PASS|FAIL) sdc_compare' $(COMPARE_DIR)/compare.log

sdc-timing-%:
	$(call run_stage,scripts/sdc_compare.tcl,$(COMPARE_DIR)/$*.log, \
	  COMPARE_LEVEL=$(word 1,$(subst -, ,$*)) COMPARE_MODE=$(word 2,$(subst -, ,$*)) \
	  COMPARE_CORNER=$(word 3,$(subst -, ,$*)) COMPARE_KIND=$(word 4,$(subst -, ,$*)) \
	  HANDOFF_DIR=$(HANDOFF_DIR) COMPARE_DIR=$(COMPARE_DIR) COMPARE_SDC_DIR=$(COMPARE_SDC_DIR))

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# A copy of the top's func SDC with one arrival from the wrong corner must
# make the comparison fail on that port group.
SDC_CASES_DIR  = $(HANDOFF_DIR)/sdc_cases
SDC_CASE       = ingress_arrival_from_ff

sdc-cases: handoff-sdc-ssu_top-func
	mkdir -p $(SDC_CASES_DIR)
	sed -f tests/cases/handoff_sdc/$(SDC_CASE).sed $(HANDOFF_DIR)/ssu_top_func.sdc \
	  > $(SDC_CASES_DIR)/ssu_top_func.sdc
	! cmp -s $(HANDOFF_DIR)/ssu_top_func.sdc $(SDC_CASES_DIR)/ssu_top_func.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc-compare-only \
	     COMPARE_LEVELS=ssu_top COMPARE_MODES=func COMPARE_SDC_DIR=$(SDC_CASES_DIR) \
	     COMPARE_DIR=$(SDC_CASES_DIR)/compare > $(SDC_CASES_DIR)/$(SDC_CASE).log 2>&1; then \
	  echo "FAIL $(SDC_CASE): the comparison passed"; exit 1; \
	elif ! grep -q '^  ssu_top func SS ports ingress_in setup: differs' $(SDC_CASES_DIR)/$(SDC_CASE).log; then \
	  echo "FAIL $(SDC_CASE): no difference at the SS ingress inputs"; \
	  tail -5 $(SDC_CASES_DIR)/$(SDC_CASE).log; exit 1; \
	else \
	  echo "PASS $(SDC_CASE): $$(grep -m 1 'ingress_in setup: differs' $(SDC_CASES_DIR)/$(SDC_CASE).log | sed 's/^ *//')"; \
	fi
