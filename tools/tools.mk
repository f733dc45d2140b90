# ============================================================================
# tools.mk : synthesis and equivalence targets
# ============================================================================

GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
SYNTH_THREADS ?= 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Vt flavours given to synthesis. SLVT stays out unless timing needs it.
SYNTH_VT ?= RVT LVT

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REGFILE_LIB   := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# Every flavour, because the layout flow may swap cells into any of them
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# RTL file list of a level, from its design description
design_files = $(filter-out rtl/macro/%,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

CHANNEL_SYNTH_DIR ?= build/ssu_channel/synth
TOP_SYNTH_DIR     ?= build/ssu_top/synth

CHANNEL_FILES ?= $(call design_files,ssu_channel)
TOP_FILES     ?= $(call design_files,ssu_top)

# Partition parameters, such as WINDOW_DEPTH=16. Empty keeps the RTL default.
CHANNEL_PARAMS ?=

# The partition's slow view, once the layout flow has written it
CHANNEL_SLOW_LIB ?= build/ssu_channel/views/ssu_channel_slow.lib

.PHONY: synth-channel synth-top eqcheck-channel equiv-channel

# One level's synthesis. $(1) level, $(2) folder, $(3) files, $(4) parameters,
# $(5) black boxes, $(6) macro Liberty files
define synthesize
	mkdir -p $(2)
	SYNTH_FILES="$(3)" \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_PARAMS="$(4)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_BLACKBOX=$(5) \
	SYNTH_MACRO_LIBS="$(6)" \
	$(GATESYN) tools/synth.tcl $(1) $(2) \
	  > $(2)/$(1).log 2>&1 \
	  || { tail -30 $(2)/$(1).log; exit 1; }
	grep -h 'FLOW-04[012]' $(2)/$(1).log || true
	cat $(2)/$(1)_cells.txt
endef

# The phony targets always synthesize, as CI wants. The netlists' own rules
# serve the layout flow, and the top's takes the partition's slow view.
synth-channel:
	$(call synthesize,ssu_channel,$(CHANNEL_SYNTH_DIR),$(CHANNEL_FILES),$(CHANNEL_PARAMS),,$(REGFILE_LIB))

synth-top:
	$(call synthesize,ssu_top,$(TOP_SYNTH_DIR),$(TOP_FILES),,ssu_channel,$(wildcard $(CHANNEL_SLOW_LIB)))

$(CHANNEL_SYNTH_DIR)/ssu_channel.v: tools/synth.tcl designs/ssu_channel.json $(CHANNEL_FILES)
	$(call synthesize,ssu_channel,$(CHANNEL_SYNTH_DIR),$(CHANNEL_FILES),$(CHANNEL_PARAMS),,$(REGFILE_LIB))

$(TOP_SYNTH_DIR)/ssu_top.v: tools/synth.tcl designs/ssu_top.json $(TOP_FILES) $(CHANNEL_SLOW_LIB)
	$(call synthesize,ssu_top,$(TOP_SYNTH_DIR),$(TOP_FILES),,ssu_channel,$(CHANNEL_SLOW_LIB))

# ----------------------------------------------------------------------------
# Units of the top
# ----------------------------------------------------------------------------

UNIT_SYNTH_DIR ?= build/unit_synth

# Run and copies in ssu_top. ssu_hash stands inside each ssu_ingress, and the
# smaller input buffers only give the cost of an entry.
UNIT_RUNS = ssu_ingress:4 ssu_ingress_depth8:0 ssu_ingress_depth4:0 ssu_hash:0 \
            ssu_xbar:1 ssu_transport:8 ssu_regs:1 ssu_reg_cdc:1 ssu_reset:1

.PHONY: synth-units

synth-units: export SYNTH_SDC := constraints/ssu_units.sdc
synth-units:
	$(call synthesize,ssu_ingress,$(UNIT_SYNTH_DIR)/ssu_ingress,$(TOP_FILES),,,)
	$(call synthesize,ssu_ingress,$(UNIT_SYNTH_DIR)/ssu_ingress_depth8,$(TOP_FILES),INGRESS_DEPTH=8,,)
	$(call synthesize,ssu_ingress,$(UNIT_SYNTH_DIR)/ssu_ingress_depth4,$(TOP_FILES),INGRESS_DEPTH=4,,)
	$(call synthesize,ssu_hash,$(UNIT_SYNTH_DIR)/ssu_hash,$(TOP_FILES),,,)
	$(call synthesize,ssu_xbar,$(UNIT_SYNTH_DIR)/ssu_xbar,$(TOP_FILES),,,)
	$(call synthesize,ssu_transport,$(UNIT_SYNTH_DIR)/ssu_transport,$(TOP_FILES),,,)
	$(call synthesize,ssu_regs,$(UNIT_SYNTH_DIR)/ssu_regs,$(TOP_FILES),,,)
	$(call synthesize,ssu_reg_cdc,$(UNIT_SYNTH_DIR)/ssu_reg_cdc,$(TOP_FILES),,,)
	$(call synthesize,ssu_reset,$(UNIT_SYNTH_DIR)/ssu_reset,$(TOP_FILES),,,)
	@printf '\n%-20s %7s %10s %11s\n' Run Cells Registers 'In the top'
	@total=0; \
	for entry in $(UNIT_RUNS); do \
	  run=$${entry%:*}; copies=$${entry#*:}; \
	  set -- $$(awk '$$1 == "cells" || $$1 == "flops" { print $$2 }' $(UNIT_SYNTH_DIR)/$$run/*_cells.txt); \
	  in_top=; \
	  if [ $$copies -gt 0 ]; then in_top=$$(($$1 * copies)); total=$$((total + in_top)); fi; \
	  printf '%-20s %7d %10d %11s\n' $$run $$1 $$2 "$$in_top"; \
	done; \
	printf '%-20s %7s %10s %11d\n' 'Sum for the top' '' '' $$total

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last placement netlist, else the synthesized one
CHANNEL_PLACED_NETLIST ?= build/ssu_channel/place/ssu_channel.v
CHANNEL_EQ_NETLIST = $(firstword $(wildcard $(CHANNEL_PLACED_NETLIST)) $(CHANNEL_SYNTH_DIR)/ssu_channel.v)

# eqcheck refuses paths through links, so it runs in the real folder with
# its inputs one folder below.
CHANNEL_EQ_DIR = $(abspath $(realpath build))/ssu_channel/eqcheck

eqcheck-channel:
	test -d build && test -f $(CHANNEL_EQ_NETLIST) && test -d $(CHANNEL_SYNTH_DIR)/stages
	rm -rf $(CHANNEL_EQ_DIR)
	mkdir -p $(CHANNEL_EQ_DIR)/in
	$(GATESYN) ref --top ssu_channel \
	  $(foreach lib,$(ASAP7_SS_LIBS) $(REGFILE_LIB),--lib $(lib)) \
	  $(foreach parameter,$(CHANNEL_PARAMS),-G $(parameter)) \
	  --remove-port scan_out \
	  --findings $(CHANNEL_EQ_DIR)/in/ref_findings.txt \
	  -o $(CHANNEL_EQ_DIR)/in/ref.v \
	  $(CHANNEL_FILES) > $(CHANNEL_EQ_DIR)/ref.log 2>&1 \
	  || { tail -30 $(CHANNEL_EQ_DIR)/ref.log; exit 1; }
	@python3 tools/drop_output_ports.py $(CHANNEL_EQ_NETLIST) $(CHANNEL_EQ_DIR)/in/net.v ssu_channel scan_out
	cp -r $(CHANNEL_SYNTH_DIR)/stages $(CHANNEL_EQ_DIR)/in/stages
	@sed -e 's|@LIBS@|$(foreach lib,$(ASAP7_SS_LIBS) $(REGFILE_LIB),'"'"'$(lib)'"'"',)|' \
	    -e 's|,\]|]|' \
	    -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	    tools/eqcheck_channel.yaml > $(CHANNEL_EQ_DIR)/job.yaml
	@echo "eqcheck: $(CHANNEL_EQ_NETLIST) against the RTL"
	cd $(CHANNEL_EQ_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; \
	  tail -20 eqcheck.out; echo "eqcheck exit $$status"; test $$status -eq 0; }

# Name of the step that files outside this folder use
equiv-channel: eqcheck-channel
