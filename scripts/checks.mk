# ============================================================================
# checks.mk : project checks beyond the per-level sign-off
# ============================================================================

CHECKS_DIR     ?= build/f4_checks
CHECKS_THREADS ?= 4

# The four-state run and the bench case runner stand with the simulator's
# other scripts in tools/
XCHECK_RUN     ?= $(firstword $(wildcard tools/*_xcheck.sh))
BENCH_CASE_RUN ?= $(firstword $(wildcard tools/*_bench_case.sh))

FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

.PHONY: checks flat-timing $(addprefix flat-timing-,$(FLAT_SESSIONS)) scan-shift scan-shift-channel \
        scan-shift-top xcheck slvt-share channel-widths combined-ir checks-cases bench-cases

checks: flat-timing scan-shift xcheck slvt-share channel-widths combined-ir

# ----------------------------------------------------------------------------
# Flat timing and partition budgets
# ----------------------------------------------------------------------------

# One corner and mode a session. The script runs in the layout tool, as a
# layout stage does, or in the timer named by FLAT_TIMER (such as
# "sta -no_init -exit", which had not finished a session after 20 minutes
# and 16 GB).
# $(1) script, $(2) log, $(3) environment settings
ifdef FLAT_TIMER
define flat_session
	mkdir -p $(dir $(2))
	$(3) $(FLAT_TIMER) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
else
flat_session = $(call run_stage,$(1),$(2),$(3))
endif

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	$(call flat_session,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_timing/$*.log, \
	  FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing)
	grep -E '^(PASS|FAIL|  |u_chan|Instance|func|shift|parasitics|Clock|Level|top |whole|Offsets)' $(CHECKS_DIR)/flat_timing/$*.log
	grep -q '^PASS flat_timing' $(CHECKS_DIR)/flat_timing/$*.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel:
	scripts/scan_shift ssu_channel --threads $(CHECKS_THREADS)

scan-shift-top:
	scripts/scan_shift ssu_top --threads $(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

xcheck:
	test -n "$(XCHECK_RUN)"
	$(XCHECK_RUN)

# ----------------------------------------------------------------------------
# Cells, channels and IR drop
# ----------------------------------------------------------------------------

slvt-share:
	scripts/slvt_share

channel-widths:
	scripts/channel_widths

combined-ir:
	scripts/combined_ir

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case must make its check fail with the line given.
# $(1) case name, $(2) expected line, $(3) command
CASES_DIR := $(CHECKS_DIR)/cases
define expect_failure
	@if $(3) > $(CASES_DIR)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed"; exit 1; \
	elif ! grep -q -E '$(2)' $(CASES_DIR)/$(1).log; then \
	  echo "FAIL $(1): no line '$(2)'"; tail -5 $(CASES_DIR)/$(1).log; exit 1; \
	else \
	  echo "PASS $(1): $$(grep -m 1 -E '$(2)' $(CASES_DIR)/$(1).log)"; \
	fi
endef

checks-cases: bench-cases
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,flat_timing_missing_top,^FAIL flat_timing .*not found, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS \
	    FLAT_TOP_NETLIST=$(CASES_DIR)/none.v CHECKS_DIR=$(CASES_DIR))
	$(call expect_failure,slvt_heavy,^  ssu_channel: .*over, \
	  scripts/slvt_share --channel tests/cases/slvt_share/slvt_heavy.v)
	$(call expect_failure,slvt_unparsed,after pin A of u1, \
	  scripts/slvt_share --top tests/cases/slvt_share/top_unparsed.v)
	$(call expect_failure,wide_channel,^FAIL channel_widths: widest 12.000 um, \
	  scripts/channel_widths --top-def tests/cases/channel_widths/wide_channel_top.def \
	    --partition-lef tests/cases/channel_widths/partition.lef \
	    --partition-def tests/cases/channel_widths/partition.def)
	$(call expect_failure,ir_over_budget,^FAIL combined_ir: worst rail 3.050%, \
	  scripts/combined_ir --channel tests/cases/combined_ir/partition_report.json \
	    --top tests/cases/combined_ir/top_over_budget.json)
	$(call expect_failure,ir_without_vss,^FAIL combined_ir: .*no drop for VSS, \
	  scripts/combined_ir --channel tests/cases/combined_ir/partition_report.json \
	    --top tests/cases/combined_ir/top_without_vss.json)
	$(call expect_failure,xcheck_credit_owed,^FAIL xcheck, \
	  $(XCHECK_RUN) tests/cases/xcheck/credit_owed_no_reset.sed)
	$(call scan_case,flop_shift_enable_low)
	$(call scan_case,chain_loop)
	sed -f tests/cases/flat_timing/short_period.sed constraints/ssu_top.sdc > $(CASES_DIR)/short_period.sdc
	$(call expect_failure,flat_timing_short_period,negative slack, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS \
	    FLAT_SDC=$(CASES_DIR)/short_period.sdc CHECKS_DIR=$(CASES_DIR))
	sed -f tests/cases/flat_timing/late_partition_clock.sed constraints/ssu_top.sdc > $(CASES_DIR)/late_partition_clock.sdc
	$(call expect_failure,flat_timing_late_partition_clock,^FAIL flat_timing func_SS: u_chan3 registers clocked \+[0-9.]+ ps from the top, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-SS \
	    FLAT_SDC=$(CASES_DIR)/late_partition_clock.sdc CHECKS_DIR=$(CASES_DIR))

# Each bench case changes a copy of the RTL, and its run must fail with the
# line that the case names.
bench-cases:
	test -n "$(BENCH_CASE_RUN)"
	@failed=0; \
	for case in tests/cases/bench/*.sed; do \
	  $(BENCH_CASE_RUN) $$case || failed=1; \
	done; \
	exit $$failed

# A scan case changes a copy of the partition's final netlist.
define scan_case
	CASE_IN=build/ssu_channel/final/ssu_channel.v CASE_OUT=$(CASES_DIR)/$(1).v \
	  python3 tests/cases/scan_shift/$(1).py
	$(call expect_failure,$(1),^FAIL scan_shift, \
	  scripts/scan_shift ssu_channel --netlist $(CASES_DIR)/$(1).v --work $(CASES_DIR)/$(1) \
	    --threads $(CHECKS_THREADS))
endef
