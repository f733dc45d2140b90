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
        scan-shift-top xcheck slvt-share channel-widths combined-ir regfile-clock-gates regfile-clock-arrival checks-cases \
        bench-cases

checks: flat-timing scan-shift xcheck slvt-share channel-widths combined-ir sdc-compare proof-mutant-window \
        regfile-clock-gates regfile-gating proof-regfile-mutant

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
# Flat timing reports and partition budgets for the hand-off
# ----------------------------------------------------------------------------

FLAT_LABELS   := $(subst -,_,$(FLAT_SESSIONS))
FLAT_KINDS    := .rpt _clock.rpt _setup.rpt _hold.rpt _boundary.rpt
FLAT_REPORTS  := $(foreach label,$(FLAT_LABELS),$(addprefix $(label),$(FLAT_KINDS)))
FLAT_INPUTS   := scripts/flat_timing.tcl constraints/ssu_top.sdc \
                 $(addprefix build/ssu_top/final/ssu_top.,def v spef) \
                 $(addprefix build/ssu_channel/final/ssu_channel.,def v spef)
BUDGET_RUN    ?= RUN

# Eight instances, six pin groups, a setup and a hold path each
FLAT_BOUNDARY_PATHS := 96

.PHONY: handoff-flat $(addprefix handoff-flat-,$(FLAT_SESSIONS)) handoff-flat-case budget-table-case

# The layouts are compared by date and never made from here, so that a
# changed layout script cannot start a layout run. A session that reaches
# its verdict has written all its reports, which go to the hand-off even
# where its check fails.
$(addprefix handoff-flat-,$(FLAT_SESSIONS)): handoff-flat-%:
	@label=$(subst -,_,$*); fresh=1; \
	for kind in $(FLAT_KINDS); do \
	  for input in $(FLAT_INPUTS); do \
	    [ $(CHECKS_DIR)/flat_timing/$$label$$kind -nt $$input ] || fresh=0; \
	  done; \
	done; \
	if [ $$fresh = 1 ]; then \
	  echo "$$label: reports newer than the layouts, taken as they are"; \
	elif ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$* CHECKS_DIR=$(CHECKS_DIR); then \
	  grep -q -E "^FAIL flat_timing $$label: [0-9]+ faults" $(CHECKS_DIR)/flat_timing/$*.log || exit 1; \
	  echo "$$label: the flat timing check failed, and its reports are handed off as they stand"; \
	fi

handoff-flat: $(addprefix handoff-flat-,$(FLAT_SESSIONS))
	@failed=0; \
	for report in $(FLAT_REPORTS); do \
	  [ -s $(CHECKS_DIR)/flat_timing/$$report ] || { echo "FAIL handoff_flat: $$report missing or empty"; failed=1; }; \
	done; \
	for label in $(FLAT_LABELS); do \
	  report=$(CHECKS_DIR)/flat_timing/$${label}_boundary.rpt; \
	  [ -s $$report ] || continue; \
	  paths=$$(grep -c -E '^u_chan[0-7] [a-z_]+ (setup|hold)$$' $$report || true); \
	  [ "$$paths" = $(FLAT_BOUNDARY_PATHS) ] || \
	    { echo "FAIL handoff_flat: $${label}_boundary.rpt has $$paths of $(FLAT_BOUNDARY_PATHS) path sections"; failed=1; }; \
	done; \
	exit $$failed
	mkdir -p $(HANDOFF_DIR)/flat_timing
	cp $(addprefix $(CHECKS_DIR)/flat_timing/,$(FLAT_REPORTS)) $(HANDOFF_DIR)/flat_timing/
	scripts/budget_table --reports $(CHECKS_DIR)/flat_timing --run $(BUDGET_RUN) \
	  --output $(HANDOFF_DIR)/partition_budgets.rst
	@for label in $(FLAT_LABELS); do \
	  verdict=$$(grep -h -E "^(PASS|FAIL) flat_timing $$label: (setup|[0-9]+ faults)" \
	    $(CHECKS_DIR)/flat_timing/$$(echo $$label | tr _ -).log 2>/dev/null || echo "no verdict in the log of $$label"); \
	  echo "  $$verdict"; \
	done
	@echo "handoff_flat: $(words $(FLAT_REPORTS)) reports in $(HANDOFF_DIR)/flat_timing, budget table in $(HANDOFF_DIR)/partition_budgets.rst"

# Bad inputs of the hand-off and of the budget table, on copies of this
# build's reports
checks-cases: handoff-flat-case budget-table-case handoff-cases sdc-cases proof-cases

handoff-flat-case: $(addprefix handoff-flat-,$(FLAT_SESSIONS))
	@mkdir -p $(CASES_DIR)/handoff_flat/flat_timing
	cp $(addprefix $(CHECKS_DIR)/flat_timing/,$(FLAT_REPORTS)) $(CASES_DIR)/handoff_flat/flat_timing/
	sed -i -f tests/cases/flat_timing/boundary_cut.sed $(CASES_DIR)/handoff_flat/flat_timing/func_SS_boundary.rpt
	$(call expect_failure,handoff_flat_boundary_cut,^FAIL handoff_flat: func_SS_boundary.rpt has [0-9]+ of, \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-flat \
	    CHECKS_DIR=$(CASES_DIR)/handoff_flat HANDOFF_DIR=$(CASES_DIR)/handoff_flat/handoff)

budget-table-case: $(addprefix handoff-flat-,$(FLAT_SESSIONS))
	@mkdir -p $(CASES_DIR)/budget_table
	cp $(foreach label,$(FLAT_LABELS),$(CHECKS_DIR)/flat_timing/$(label).rpt) $(CASES_DIR)/budget_table/
	sed -i -f tests/cases/budget_table/missing_instance_row.sed $(CASES_DIR)/budget_table/func_SS.rpt
	$(call expect_failure,budget_table_missing_row,^FAIL budget_table: .*no line for u_chan5 egress_out, \
	  scripts/budget_table --reports $(CASES_DIR)/budget_table \
	    --output $(CASES_DIR)/budget_table/partition_budgets.rst)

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

regfile-clock-gates:
	scripts/regfile_clock_gates

# Clock arrival at the register files and the gates' enable slacks, a report
regfile-clock-arrival: regfile-clock-arrival-SS regfile-clock-arrival-FF

regfile-clock-arrival-%:
	$(call run_stage,scripts/regfile_clock_arrival.tcl,$(CHECKS_DIR)/regfile_clock/$*.log, \
	  SDC=constraints/ssu_channel.sdc LAYOUT_DIR=build/ssu_channel CORNER=$*)
	grep -E '^(Clock|Gate|u_)' $(CHECKS_DIR)/regfile_clock/$*.log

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

checks-cases: bench-cases regfile-gating-case proof-regfile-mutant-case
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
	$(call expect_failure,regfile_clock_pins_ungated,^FAIL regfile_clock_gates: 6 of 6, \
	  scripts/regfile_clock_gates --netlist tests/cases/regfile_clock_gates/ungated.v)
	$(call expect_failure,regfile_clock_gate_shared,^FAIL regfile_clock_gates: 2 of 6, \
	  scripts/regfile_clock_gates --netlist tests/cases/regfile_clock_gates/shared_gate.v)
	$(call expect_failure,power_classes_short_total,^FAIL power_classes: classes add up to power_mw, \
	  scripts/power_classes --level ssu_channel --power tests/cases/power_classes/short_total \
	    --def tests/cases/power_classes/ssu_channel.def --synthesis tests/cases/power_classes/ssu_channel.v)
	$(call expect_failure,power_classes_unknown_cell,^FAIL power_classes: spare3 .* is of no known class, \
	  scripts/power_classes --level ssu_channel --power tests/cases/power_classes/unknown_cell \
	    --def tests/cases/power_classes/unknown_cell.def --synthesis tests/cases/power_classes/ssu_channel.v)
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
