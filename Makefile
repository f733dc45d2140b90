# ============================================================================
# Makefile : Tickhill-SSU build, checks and hand-off views
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

include tools/tools.mk
include tools/pnr.mk
include scripts/checks.mk
include model/model.mk
include scripts/handoff.mk scripts/sdc.mk scripts/gating.mk tests/proofs/proofs.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR := build/handoff

.PHONY: all handoff

all: handoff

handoff: final-channel views-channel final-top views-top
	mkdir -p $(HANDOFF_DIR)
	cp build/ssu_top/final/ssu_top.gds               $(HANDOFF_DIR)/
	cp build/ssu_top/final/ssu_top.v                 $(HANDOFF_DIR)/
	cp build/ssu_top/final/ssu_top.spef              $(HANDOFF_DIR)/
	cp build/ssu_top/views/ssu_top.lef               $(HANDOFF_DIR)/
	cp build/ssu_top/views/ssu_top_*.lib             $(HANDOFF_DIR)/
	cp build/ssu_channel/final/ssu_channel.gds       $(HANDOFF_DIR)/
	cp build/ssu_channel/final/ssu_channel.v         $(HANDOFF_DIR)/
	cp build/ssu_channel/final/ssu_channel.spef      $(HANDOFF_DIR)/
	cp build/ssu_channel/views/ssu_channel.lef       $(HANDOFF_DIR)/
	cp build/ssu_channel/views/ssu_channel_*.lib     $(HANDOFF_DIR)/
	cp build/ssu_channel/floorplan/pin_order.txt     $(HANDOFF_DIR)/ssu_channel_pin_order.txt
	$(MAKE) --no-print-directory handoff-pins handoff-gds handoff-sdc handoff-flat

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-channel signoff-top bench ci

# The partition's whole run comes first, because the top's levels check
# reads it.
signoff-channel: final-channel views-channel
	signoff run signoff/ssu_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ssu_channel

signoff-top: signoff-channel final-top
	signoff run signoff/ssu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/ssu_top

signoff: signoff-top handoff
	$(MAKE) checks

bench:
	signoff run signoff/ssu_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_top

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh
