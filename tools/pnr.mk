# ============================================================================
# pnr.mk : layout stages run by laypnr
# ============================================================================

LAYPNR      ?= laypnr
PNR_THREADS ?= 4

# laypnr reads OpenROAD's Tcl. Its own settings, which OpenROAD lacks, stand
# in the hook file, which every stage sources once the design is read.
export FLOW_HOOK ?= $(CURDIR)/tools/pnr_hook.tcl

# One stage: script, log and exit status. The log tail is shown on failure.
# $(1) script, $(2) log file, $(3) environment settings for the stage
define run_stage
	mkdir -p $(dir $(2))
	$(3) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# Floorplan check of one layout. $(1) level, $(2) stage, $(3) layout, $(4) log
define check_floorplan
	CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DB=$(3) \
	  $(LAYPNR) -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(4) 2>&1 \
	  || { grep -E '^(PASS|FAIL|Error)' $(4); exit 1; }
	grep -E '^(FAIL|[0-9]+ passed)' $(4)
endef

# ----------------------------------------------------------------------------
# Partition ssu_channel
# ----------------------------------------------------------------------------

CHANNEL_DIR     := build/ssu_channel
CHANNEL_NETLIST ?= $(CHANNEL_DIR)/synth/ssu_channel.v
CHANNEL_SDC     ?= constraints/ssu_channel.sdc
CHANNEL_COMMON  := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl \
                   flow/ssu_channel/settings.tcl $(FLOW_HOOK)
CHANNEL_CORNERS := slow typical fast

.PHONY: floorplan-channel place-channel views-channel

floorplan-channel: $(CHANNEL_DIR)/floorplan/ssu_channel.odb
place-channel:     $(CHANNEL_DIR)/place/ssu_channel.odb
views-channel:     $(CHANNEL_DIR)/views/ssu_channel.lef \
                   $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_DIR)/views/ssu_channel_$(corner).lib)

$(CHANNEL_DIR)/floorplan/ssu_channel.odb: flow/ssu_channel/floorplan.tcl $(CHANNEL_COMMON) \
                                          $(CHANNEL_NETLIST) $(CHANNEL_SDC) scripts/check_floorplan.tcl
	$(call run_stage,$<,$(CHANNEL_DIR)/floorplan/floorplan.log,NETLIST=$(CHANNEL_NETLIST) SDC=$(CHANNEL_SDC))
	$(call check_floorplan,ssu_channel,floorplan,$@,$(CHANNEL_DIR)/floorplan/check.log)

$(CHANNEL_DIR)/place/ssu_channel.odb: flow/ssu_channel/place.tcl $(CHANNEL_DIR)/floorplan/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/place/place.log,SDC=$(CHANNEL_SDC))
	$(call check_floorplan,ssu_channel,place,$@,$(CHANNEL_DIR)/place/check.log)

$(CHANNEL_DIR)/views/ssu_channel.lef: flow/ssu_channel/views.tcl $(CHANNEL_DIR)/place/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/views/abstract.log,VIEW=abstract)

# Each corner's timing view is written in a session of its own, because a
# session with several corners loaded gives every view the slow corner's
# clock-to-output times.
$(CHANNEL_DIR)/views/ssu_channel_%.lib: flow/ssu_channel/views.tcl $(CHANNEL_DIR)/place/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/views/$*.log,VIEW=$* SDC=$(CHANNEL_SDC))

# ----------------------------------------------------------------------------
# Top ssu_top
# ----------------------------------------------------------------------------

TOP_DIR     := build/ssu_top
TOP_NETLIST ?= $(TOP_DIR)/synth/ssu_top.v
TOP_SDC     ?= constraints/ssu_top.sdc
TOP_COMMON  := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl \
               flow/ssu_top/settings.tcl $(FLOW_HOOK)

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_DIR)/floorplan/ssu_top.odb
place-top:     $(TOP_DIR)/place/ssu_top.odb

$(TOP_DIR)/floorplan/ssu_top.odb: flow/ssu_top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) \
                                  $(TOP_SDC) $(CHANNEL_DIR)/views/ssu_channel.lef \
                                  $(CHANNEL_DIR)/views/ssu_channel_slow.lib scripts/check_floorplan.tcl
	$(call run_stage,$<,$(TOP_DIR)/floorplan/floorplan.log,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,floorplan,$@,$(TOP_DIR)/floorplan/check.log)

$(TOP_DIR)/place/ssu_top.odb: flow/ssu_top/place.tcl $(TOP_DIR)/floorplan/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/place/place.log,SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,place,$@,$(TOP_DIR)/place/check.log)

# ----------------------------------------------------------------------------
# Floorplan check cases
# ----------------------------------------------------------------------------

# Each case spoils a copy of a placed level, named on its 'level:' line, and
# must make the check fail with the result named on its 'expect:' line.
CHECK_CASES := $(sort $(wildcard tests/cases/check_floorplan/*.tcl))
CASE_DIR    := build/check_floorplan/cases

.PHONY: check-floorplan-cases

check-floorplan-cases: $(CHANNEL_DIR)/place/ssu_channel.odb $(TOP_DIR)/place/ssu_top.odb
	mkdir -p $(CASE_DIR)
	passed=0; failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $$case .tcl); \
	  level=$$(sed -n 's/^# level: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$level" ] || [ -z "$$expect" ]; then \
	    echo "$$name: no level or expect line"; failed=$$((failed + 1)); continue; \
	  fi; \
	  CASE_IN=build/$$level/place/$$level.odb CASE_OUT=$(CASE_DIR)/$$name.odb \
	    $(LAYPNR) -threads 1 -no_init -exit $$case > $(CASE_DIR)/$$name.spoil.log 2>&1 \
	    || { echo "$$name: could not spoil the layout"; failed=$$((failed + 1)); continue; }; \
	  if CHECK_LEVEL=$$level CHECK_STAGE=place CHECK_DB=$(CASE_DIR)/$$name.odb \
	     $(LAYPNR) -threads 1 -no_init -exit scripts/check_floorplan.tcl > $(CASE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled layout"; failed=$$((failed + 1)); \
	  elif grep -q "^FAIL $$expect" $(CASE_DIR)/$$name.log; then \
	    echo "$$name: $$(grep -m1 "^FAIL $$expect" $(CASE_DIR)/$$name.log)"; passed=$$((passed + 1)); \
	  else \
	    echo "$$name: failed, but not on $$expect"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
