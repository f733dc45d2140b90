# ============================================================================
# pnr.mk : layout stages run by laypnr
# ============================================================================

LAYPNR      ?= laypnr
PNR_THREADS ?= 4

# laypnr reads OpenROAD's Tcl. Its own settings, which OpenROAD lacks, stand
# in the hook file, which every stage sources once the design is read. Its
# repair on extracted wires stands in a second hook, which the route stage
# sources after detailed routing.
export FLOW_HOOK ?= $(CURDIR)/tools/pnr_hook.tcl
export ROUTED_REPAIR_HOOK ?= $(CURDIR)/tools/pnr_routed_repair.tcl

# One stage: script, log and exit status. The log tail is shown on failure.
# $(1) script, $(2) log file, $(3) environment settings for the stage
define run_stage
	mkdir -p $(dir $(2))
	$(3) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# GDS of a routed DEF, the kit's cell layouts merged in KLayout. The register
# files have no layout and stay empty cells.
# $(1) DEF, $(2) GDS, $(3) macro LEFs
ASAP7_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ASAP7_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS  = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream_gds
	klayout -zz -rd def_file=$(1) -rd gds_file=$(2) -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(ASAP7_LEFS) $(3)" -rd cell_gds="$(ASAP7_GDS)" -rd allow_empty='fake.*' \
	  -r flow/common/stream_gds.py > $(basename $(2))_gds.log 2>&1 \
	  || { tail -20 $(basename $(2))_gds.log; exit 1; }
	grep '^stream_gds' $(basename $(2))_gds.log
endef

# Picture of a routed DEF, about 600 pixels wide. $(1) DEF, $(2) PNG, $(3) macro LEFs
define layout_image
	mkdir -p $(dir $(2))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_WIDTH=600 IMAGE_LEFS="$(3)" \
	  openroad -no_init -exit flow/common/layout_image.tcl > $(basename $(1))_image.log 2>&1 \
	  || { tail -20 $(basename $(1))_image.log; exit 1; }
	test -s $(2)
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
CHANNEL_LATE    := flow/common/kit.tcl flow/common/stage.tcl flow/common/timing.tcl \
                   flow/ssu_channel/settings.tcl $(FLOW_HOOK)

.PHONY: floorplan-channel place-channel cts-channel route-channel final-channel views-channel

floorplan-channel: $(CHANNEL_DIR)/floorplan/ssu_channel.odb
place-channel:     $(CHANNEL_DIR)/place/ssu_channel.odb
cts-channel:       $(CHANNEL_DIR)/cts/ssu_channel.odb
route-channel:     $(CHANNEL_DIR)/route/ssu_channel.odb
final-channel:     $(CHANNEL_DIR)/final/ssu_channel.def $(CHANNEL_DIR)/final/ssu_channel.gds \
                   doc/images/ssu_channel.png
views-channel:     $(CHANNEL_DIR)/views/ssu_channel.lef \
                   $(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_DIR)/views/ssu_channel_$(corner).lib)

$(CHANNEL_DIR)/floorplan/ssu_channel.odb: flow/ssu_channel/floorplan.tcl $(CHANNEL_COMMON) \
                                          $(CHANNEL_NETLIST) $(CHANNEL_SDC) scripts/check_floorplan.tcl
	$(call run_stage,$<,$(CHANNEL_DIR)/floorplan/floorplan.log,NETLIST=$(CHANNEL_NETLIST) SDC=$(CHANNEL_SDC))
	$(call check_floorplan,ssu_channel,floorplan,$@,$(CHANNEL_DIR)/floorplan/check.log)

$(CHANNEL_DIR)/place/ssu_channel.odb: flow/ssu_channel/place.tcl $(CHANNEL_DIR)/floorplan/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/place/place.log,SDC=$(CHANNEL_SDC))
	$(call check_floorplan,ssu_channel,place,$@,$(CHANNEL_DIR)/place/check.log)

$(CHANNEL_DIR)/cts/ssu_channel.odb: flow/ssu_channel/cts.tcl $(CHANNEL_LATE) $(CHANNEL_DIR)/place/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/cts/cts.log,SDC=$(CHANNEL_SDC))

$(CHANNEL_DIR)/route/ssu_channel.odb: flow/ssu_channel/route.tcl $(ROUTED_REPAIR_HOOK) $(CHANNEL_DIR)/cts/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/route/route.log,SDC=$(CHANNEL_SDC))
	$(call check_floorplan,ssu_channel,route,$@,$(CHANNEL_DIR)/route/check.log)

$(CHANNEL_DIR)/final/ssu_channel.def: flow/ssu_channel/final.tcl $(CHANNEL_DIR)/route/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/final/final.log,SDC=$(CHANNEL_SDC))

$(CHANNEL_DIR)/final/ssu_channel.gds: flow/common/stream_gds.py $(CHANNEL_DIR)/final/ssu_channel.def
	$(call stream_gds,$(CHANNEL_DIR)/final/ssu_channel.def,$@,$(ASAP7_DIR)/lef/fakeregfile_128x64.lef)

doc/images/ssu_channel.png: flow/common/layout_image.tcl $(CHANNEL_DIR)/final/ssu_channel.def
	$(call layout_image,$(CHANNEL_DIR)/final/ssu_channel.def,$@,$(ASAP7_DIR)/lef/fakeregfile_128x64.lef)

$(CHANNEL_DIR)/views/ssu_channel.lef: flow/ssu_channel/views.tcl $(CHANNEL_DIR)/route/ssu_channel.odb
	$(call run_stage,$<,$(CHANNEL_DIR)/views/abstract.log,VIEW=abstract)

# Each corner's timing view is written in a session of its own, because a
# session with several corners loaded gives every view the slow corner's
# clock-to-output times.
$(CHANNEL_DIR)/views/ssu_channel_%.lib: flow/ssu_channel/views.tcl $(CHANNEL_DIR)/final/ssu_channel.def
	$(call run_stage,$<,$(CHANNEL_DIR)/views/$*.log,VIEW=$* SDC=$(CHANNEL_SDC))

# ----------------------------------------------------------------------------
# Top ssu_top
# ----------------------------------------------------------------------------

TOP_DIR     := build/ssu_top
TOP_NETLIST ?= $(TOP_DIR)/synth/ssu_top.v
TOP_SDC     ?= constraints/ssu_top.sdc
TOP_COMMON  := flow/common/kit.tcl flow/common/stage.tcl flow/common/scan.tcl flow/ssu_top/transport.tcl \
               flow/ssu_top/settings.tcl $(FLOW_HOOK)
TOP_LATE    := flow/common/kit.tcl flow/common/stage.tcl flow/common/timing.tcl flow/ssu_top/transport.tcl \
               flow/ssu_top/settings.tcl $(FLOW_HOOK)
TOP_VIEWS   := $(CHANNEL_DIR)/views/ssu_channel_slow.lib $(CHANNEL_DIR)/views/ssu_channel_fast.lib
TOP_LEFS    := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(abspath $(CHANNEL_DIR)/views/ssu_channel.lef)

.PHONY: floorplan-top place-top cts-top route-top eco-top final-top views-top

floorplan-top: $(TOP_DIR)/floorplan/ssu_top.odb
place-top:     $(TOP_DIR)/place/ssu_top.odb
cts-top:       $(TOP_DIR)/cts/ssu_top.odb
route-top:     $(TOP_DIR)/route/ssu_top.odb
eco-top:       $(TOP_DIR)/eco/ssu_top.odb
final-top:     $(TOP_DIR)/final/ssu_top.def $(TOP_DIR)/final/ssu_top.gds doc/images/ssu_top.png
views-top:     $(TOP_DIR)/views/ssu_top.lef \
               $(foreach corner,$(CHANNEL_CORNERS),$(TOP_DIR)/views/ssu_top_$(corner).lib)

$(TOP_DIR)/floorplan/ssu_top.odb: flow/ssu_top/floorplan.tcl $(TOP_COMMON) $(TOP_NETLIST) \
                                  $(TOP_SDC) $(CHANNEL_DIR)/views/ssu_channel.lef \
                                  $(CHANNEL_DIR)/views/ssu_channel_slow.lib scripts/check_floorplan.tcl
	$(call run_stage,$<,$(TOP_DIR)/floorplan/floorplan.log,NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,floorplan,$@,$(TOP_DIR)/floorplan/check.log)

$(TOP_DIR)/place/ssu_top.odb: flow/ssu_top/place.tcl $(TOP_DIR)/floorplan/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/place/place.log,SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,place,$@,$(TOP_DIR)/place/check.log)

$(TOP_DIR)/cts/ssu_top.odb: flow/ssu_top/cts.tcl flow/ssu_top/clocks.tcl flow/ssu_top/checks.tcl \
                            $(TOP_LATE) $(TOP_VIEWS) $(TOP_DIR)/place/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/cts/cts.log,SDC=$(TOP_SDC))

$(TOP_DIR)/route/ssu_top.odb: flow/ssu_top/route.tcl flow/ssu_top/checks.tcl $(ROUTED_REPAIR_HOOK) $(TOP_DIR)/cts/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/route/route.log,SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,route,$@,$(TOP_DIR)/route/check.log)

$(TOP_DIR)/eco/ssu_top.odb: flow/ssu_top/eco.tcl flow/ssu_top/checks.tcl $(TOP_DIR)/route/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/eco/eco.log,SDC=$(TOP_SDC))
	$(call check_floorplan,ssu_top,route,$@,$(TOP_DIR)/eco/check.log)

$(TOP_DIR)/final/ssu_top.def: flow/ssu_top/final.tcl flow/ssu_top/clocks.tcl flow/ssu_top/checks.tcl \
                              $(TOP_DIR)/eco/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/final/final.log,SDC=$(TOP_SDC))

$(TOP_DIR)/views/ssu_top.lef: flow/ssu_top/views.tcl $(TOP_DIR)/eco/ssu_top.odb
	$(call run_stage,$<,$(TOP_DIR)/views/abstract.log,VIEW=abstract)

# One session for each corner, with the partition's view of that corner
$(TOP_DIR)/views/ssu_top_%.lib: flow/ssu_top/views.tcl $(TOP_DIR)/final/ssu_top.def \
                                $(CHANNEL_DIR)/views/ssu_channel_%.lib
	$(call run_stage,$<,$(TOP_DIR)/views/$*.log,VIEW=$* SDC=$(TOP_SDC))

# The top alone, with the partitions as empty cells, and then the assembled
# layout with the partition's own GDS in each of them
$(TOP_DIR)/final/ssu_top_blackbox.gds: flow/common/stream_gds.py $(TOP_DIR)/final/ssu_top.def
	klayout -zz -rd def_file=$(TOP_DIR)/final/ssu_top.def -rd gds_file=$@ \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lef_files="$(ASAP7_LEFS) $(TOP_LEFS)" \
	  -rd cell_gds="$(ASAP7_GDS)" -rd allow_empty='fake.*|ssu_channel' \
	  -r flow/common/stream_gds.py > $(basename $@)_gds.log 2>&1 \
	  || { tail -20 $(basename $@)_gds.log; exit 1; }
	grep '^stream_gds' $(basename $@)_gds.log

$(TOP_DIR)/final/ssu_top.gds: flow/ssu_top/merge_gds.py $(TOP_DIR)/final/ssu_top_blackbox.gds \
                              $(CHANNEL_DIR)/final/ssu_channel.gds
	klayout -zz -rd top_gds=$(TOP_DIR)/final/ssu_top_blackbox.gds \
	  -rd block_gds=$(CHANNEL_DIR)/final/ssu_channel.gds -rd block=ssu_channel -rd gds_file=$@ \
	  -r flow/ssu_top/merge_gds.py > $(basename $@)_merge.log 2>&1 \
	  || { tail -20 $(basename $@)_merge.log; exit 1; }
	grep '^merge_gds' $(basename $@)_merge.log

doc/images/ssu_top.png: flow/common/layout_image.tcl $(TOP_DIR)/final/ssu_top.def
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_DIR)/final/ssu_top.def IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	  IMAGE_LEFS="$(TOP_LEFS)" openroad -no_init -exit flow/common/layout_image.tcl \
	  > $(TOP_DIR)/final/ssu_top_image.log 2>&1 || { tail -20 $(TOP_DIR)/final/ssu_top_image.log; exit 1; }
	test -s $@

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
