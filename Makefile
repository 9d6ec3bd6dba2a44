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
include tools/handoff.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

SIGNOFF        ?= signoff
CI_CHECKS      ?= lock,design,bench,mutants,coverage
CI_CORES       ?= 4
CI_LEVELS      := ebro_lane ebro_chase ebro_fec

.PHONY: ci ci-function ci-layout $(addprefix ci-function-,$(CI_LEVELS))

# Each level's run gets its own folder, because a run empties its folder.
$(addprefix ci-function-,$(CI_LEVELS)): ci-function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES) --out build/signoff/ci-$*

ci-function: $(addprefix ci-function-,$(CI_LEVELS))

ci-layout: level-sections-fault layout-rules-fault flat-runs-fault pnr-ci equiv-place-ebro_lane signoff-early

# The three function runs go side by side, then the layout checks; every
# check runs even when an earlier one fails.
ci:
	status=0; \
	$(MAKE) -k -j 3 ci-function || status=1; \
	$(MAKE) -k ci-layout || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Floorplan picture of the routed top
# ----------------------------------------------------------------------------

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

.PHONY: floorplan-picture
floorplan-picture:
	python3 flow/floorplan_picture.py build/pnr/ebro_fec/final.def doc/images/ebro_fec_floorplan.png \
	  --partition ebro_lane build/pnr/ebro_lane/abstract/ebro_lane.lef build/pnr/ebro_lane/final.def \
	  --partition ebro_chase build/pnr/ebro_chase/abstract/ebro_chase.lef build/pnr/ebro_chase/final.def \
	  --macro-lef $(KIT_LEF)/fakeram_256x128.lef --macro-lef $(KIT_LEF)/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and views, the top in a second make that
# finds the partitions' views when it reads the synthesis rules. Each level
# is then signed off whole, one at a time and the top last, and records its
# figures. The project's own checks follow: floorplan and scan targets on
# the routed databases, scan flush and reset from X on the routed
# netlists, flat timing across the hierarchy with its verdict, and each
# check's bad input.
# Every step runs, and the target fails after the last one if any failed.
SIGNOFF_LEVELS := ebro_lane ebro_chase ebro_fec
OWN_CHECKS     := $(addprefix pnr-check-final-,$(SIGNOFF_LEVELS)) $(addprefix layout-rules-,$(SIGNOFF_LEVELS)) \
                  scan-shift reset-x flat-timing \
                  ir-sum pnr-check-faults sim-faults flat-runs-fault flat-timing-fault flat-verdict-fault \
                  ir-sum-fault level-sections-fault layout-rules-fault
SIGNOFF_TIMES  := build/signoff/steps.txt

# Wall time and peak memory of each step, appended to the list of steps
timed     = /usr/bin/time -a -o $(1) -f "$(2) status %x wall %e s peak %M kB"
step_time = $(call timed,$(SIGNOFF_TIMES),$(1))

# Whole runs of the levels $(2), one at a time, then the checks $(3), each
# timed into $(1); the recipe fails after the last step if any failed.
signoff_steps = for level in $(2); do \
  $(call timed,$(1),signoff-$$level) $(SIGNOFF) run signoff/$$level.toml --record --out build/signoff/$$level || status=1; \
  done; \
  for check in $(3); do $(call timed,$(1),$$check) $(MAKE) -k $$check || status=1; done; \
  cat $(1); exit $$status

# Each partition's own drop plus the top's drop at its supply pins, from
# the levels' last whole runs, against 3% a rail
IR_SUM_PARTS := u_lane0 u_lane1 u_lane2 u_lane3 u_chase
ir_sum_folder = build/signoff/$(if $(filter u_chase,$(1)),ebro_chase,ebro_lane)/ir

.PHONY: ir-sum ir-sum-fault
ir-sum:
	python3 flow/ir_sum.py build/signoff/ebro_fec/ir $(foreach i,$(IR_SUM_PARTS),$(i)=$(call ir_sum_folder,$(i)))

# A lane drop of 22 mV under 10 mV of the top's must be refused.
ir-sum-fault:
	@if python3 flow/ir_sum.py tests/cases/ir_sum_fault/top u_lane0=tests/cases/ir_sum_fault/lane; then \
	  echo "ir-sum: a sum of 4.6% passed"; exit 1; \
	fi
	@echo "ir-sum: the bad case is refused"

# ----------------------------------------------------------------------------
# Design-manual rules over the whole die
# ----------------------------------------------------------------------------

# The sign-off deck runs on sampled windows of a large die, and measures
# the M1 to M3 gaps with a test on edge lengths that lets gaps at short
# edges pass. flow/layout_rules.py measures V0.M1.AUX.3 and M1.S.1 to
# M1.S.5 (M1 to M3) over every shape of each level's GDS; the report
# lists each marker, and any marker that is not a kit cell's own fails.
LAYOUT_RULES_JOBS ?= 8

.PHONY: layout-rules-fault $(addprefix layout-rules-,$(SIGNOFF_LEVELS))
$(addprefix layout-rules-,$(SIGNOFF_LEVELS)): layout-rules-%: $(PNR_ROOT)/%/final.stamp
	python3 flow/layout_rules.py $(PNR_ROOT)/$*/final.gds $* $(PNR_ROOT)/$*/layout_rules.txt \
	  --jobs $(LAYOUT_RULES_JOBS)

# A layout with each kind of marker must fail with exactly those, a clean
# one must pass, and one without cuts can't be judged.
layout-rules-fault:
	python3 tests/cases/layout_rules_fault.py build/rules/fault

# ----------------------------------------------------------------------------
# Level file sections
# ----------------------------------------------------------------------------

# The shared settings and every level file must split into sections for
# every stage, and each bad case in tests/cases/level_sections, read after
# the shared settings as the build reads a level file, must be refused.
LEVEL_FILES := $(addprefix flow/,$(addsuffix .tcl,$(PNR_LEVELS)))

.PHONY: level-sections-fault
level-sections-fault:
	@for file in $(LEVEL_FILES); do \
	  for stage in $(PNR_STAGES); do \
	    python3 flow/level_sections.py $$stage flow/levels.tcl $$file --stages "$(PNR_STAGES)" > /dev/null || exit 1; \
	  done; \
	done
	@for file in tests/cases/level_sections/*.tcl; do \
	  if python3 flow/level_sections.py place flow/levels.tcl $$file --stages "$(PNR_STAGES)" > /dev/null 2>&1; then \
	    echo "level-sections: $$file passed"; exit 1; \
	  fi; \
	done
	@echo "level-sections: $(words $(LEVEL_FILES)) level files split; $(words $(wildcard tests/cases/level_sections/*.tcl)) bad cases refused"

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# After make signoff: a release run of every level into a folder of its own,
# one at a time and the top last (its levels check reads the partitions'
# whole runs under build/signoff), then flat timing on the release runs'
# parasitics and the hand-off views matched to the release runs. Every step
# runs, and the target fails after the last one if any failed.
RELEASE_ROOT   := build/signoff-release
RELEASE_TIMES  := build/signoff/release-steps.txt
RELEASE_RUN    ?= $(HANDOFF_RUN)
release_time    = /usr/bin/time -a -o $(RELEASE_TIMES) -f "$(1) status %x wall %e s peak %M kB"

.PHONY: release
release:
	mkdir -p $(RELEASE_ROOT) && rm -f $(RELEASE_TIMES)
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(call release_time,release-$$level) $(SIGNOFF) run signoff/$$level.toml --release \
	    --out build/signoff/release-$$level || status=1; \
	  ln -sfn ../signoff/release-$$level $(RELEASE_ROOT)/$$level; \
	done; \
	$(call release_time,flat-timing) $(MAKE) flat-timing FLAT_SIGNOFF=$(RELEASE_ROOT) \
	  FLAT_OUT=build/flat/release || status=1; \
	$(call release_time,handoff) $(MAKE) handoff HANDOFF_SIGNOFF=$(RELEASE_ROOT) \
	  HANDOFF_RUN=$(RELEASE_RUN) || status=1; \
	$(call release_time,handoff-fault) $(MAKE) handoff-fault HANDOFF_SIGNOFF=$(RELEASE_ROOT) || status=1; \
	cat $(RELEASE_TIMES); \
	exit $$status

.PHONY: signoff
signoff:
	mkdir -p $(dir $(SIGNOFF_TIMES)) && rm -f $(SIGNOFF_TIMES)
	status=0; \
	$(call step_time,synth) $(MAKE) synth || status=1; \
	$(call step_time,pnr-partitions) $(MAKE) pnr-partitions pnr-abstracts || status=1; \
	$(call step_time,pnr-ebro_fec) $(MAKE) pnr-ebro_fec || status=1; \
	$(call signoff_steps,$(SIGNOFF_TIMES),$(SIGNOFF_LEVELS),$(OWN_CHECKS))
