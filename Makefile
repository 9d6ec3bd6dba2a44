# ============================================================================
# Makefile : Ebro-FEC build from RTL to hand-off views
# ============================================================================

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow

.PHONY: all
all: synth

include tools/synth.mk
-include tools/pnr.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
CI_CHECKS      ?= lock,design,bench
CI_LEVELS      := ebro_lane ebro_chase ebro_fec

.PHONY: ci ci-function $(addprefix ci-function-,$(CI_LEVELS))

# Each level's run gets its own folder, because a run empties its folder.
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j 2 --out build/signoff/ci-$*

ci-function: $(addprefix ci-function-,$(CI_LEVELS))

ci: ci-function pnr-ci eqcheck-place-ebro_lane signoff-early
