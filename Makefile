# ============================================================================
# Makefile : Ebro-FEC build from RTL to hand-off views
# ============================================================================

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow

.PHONY: all
all: synth

include tools/synth.mk
-include tools/pnr.mk
