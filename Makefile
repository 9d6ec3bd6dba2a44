# ============================================================================
# Makefile : Ebro-FEC build from RTL to hand-off views
# ============================================================================

SHELL          := /bin/bash
FLOW_HOME      ?= /opt/orfs/flow

.PHONY: all
all: synth

include tools/synth.mk
-include tools/pnr.mk
include tools/flat.mk
include tools/sim.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
CI_CHECKS      ?= lock,design,bench,mutants
CI_CORES       ?= 4
CI_LEVELS      := ebro_lane ebro_chase ebro_fec

.PHONY: ci ci-function ci-layout $(addprefix ci-function-,$(CI_LEVELS))

# Each level's run gets its own folder, because a run empties its folder.
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES) --out build/signoff/ci-$*

ci-function: $(addprefix ci-function-,$(CI_LEVELS))

ci-layout: pnr-ci equiv-place-ebro_lane signoff-early

# The three function runs go side by side, then the layout checks; every
# check runs even when an earlier one fails.
ci:
	status=0; \
	$(MAKE) -k -j 3 ci-function || status=1; \
	$(MAKE) -k ci-layout || status=1; \
	exit $$status
