# ==========================================================================
# pnr.mk : layout stages run by laypnr
# ==========================================================================

# --------------------------------------------------------------------------
# Tools and folders
# --------------------------------------------------------------------------
LAYPNR         ?= laypnr
OPENROAD       ?= openroad
PNR_THREADS    ?= 4
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PNR_ROOT       ?= build/pnr
PNR_STAGES     := floorplan macros pins pdn scan_swap place cts grt route repair eco final
PNR_LEVELS     := ebro_lane ebro_chase ebro_fec
PARTITIONS     := ebro_lane ebro_chase

# --------------------------------------------------------------------------
# Inputs of each level
# --------------------------------------------------------------------------
SYNTH_NETLIST_ebro_lane  ?= build/synth/ebro_lane/netlist.v
SYNTH_NETLIST_ebro_chase ?= build/synth/ebro_chase/netlist.v
SYNTH_NETLIST_ebro_fec   ?= build/synth/ebro_fec/netlist.v
SDC_ebro_lane            ?= constraints/ebro_lane.func.sdc
SDC_ebro_chase           ?= constraints/ebro_chase.func.sdc
SDC_ebro_fec             ?= constraints/ebro_fec.func.sdc

ABSTRACTS       = $(foreach p,$(PARTITIONS),$(PNR_ROOT)/$(p)/abstract/$(p).lef)
BLOCK_GDS       = $(foreach p,$(PARTITIONS),$(PNR_ROOT)/$(p)/final.gds)

# Stages that use the router's own commands source them from tools/hooks.
PNR_HOOKS_pdn    := tools/hooks/rail_end_grid.tcl
PNR_HOOKS_cts    := tools/hooks/clock_tree.tcl tools/hooks/repair_design.tcl
PNR_HOOKS_grt    := tools/hooks/repair_design.tcl
PNR_HOOKS_repair := tools/hooks/routed_repair.tcl tools/hooks/routed_checks.tcl
PNR_HOOKS_eco    := tools/hooks/routed_checks.tcl
PNR_HOOKS_final  := tools/hooks/write_gds.tcl
BLOCK_LIBS      = $(foreach p,$(PARTITIONS),$(PNR_ROOT)/$(p)/abstract/$(p)_$(1).lib)
FLOW_COMMON     = flow/common.tcl

# Flow files that only some stages read count for those stages alone.
PNR_SHARED_pdn    := flow/pad_keepout.tcl
PNR_SHARED_route  := flow/route_options.tcl
PNR_SHARED_repair := flow/route_options.tcl
PNR_SHARED_eco    := flow/route_options.tcl

# --------------------------------------------------------------------------
# Stage rule
# --------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: the stamp
# holds the sum of the scripts, the netlist, the constraints, the sections
# of the shared settings and of the level file that the stage reads, and
# the stamp of the stage before.
LEVEL_SECTIONS  = python3 flow/level_sections.py $(2) flow/levels.tcl flow/$(1).tcl --stages "$(PNR_STAGES)"
pnr_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) DESIGN_NAME=$(1) TOOL_HOOKS=$(abspath tools/hooks) \
  RESULTS_DIR=$(abspath $(PNR_ROOT)/$(1)) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST_$(1))) SDC_FILE=$(abspath $(SDC_$(1))) \
  BLOCK_LEFS="$(if $(filter ebro_fec,$(1)),$(abspath $(ABSTRACTS)))" \
  BLOCK_LIBS_SS="$(if $(filter ebro_fec,$(1)),$(abspath $(call BLOCK_LIBS,SS)))" \
  BLOCK_LIBS_TT="$(if $(filter ebro_fec,$(1)),$(abspath $(call BLOCK_LIBS,TT)))" \
  BLOCK_LIBS_FF="$(if $(filter ebro_fec,$(1)),$(abspath $(call BLOCK_LIBS,FF)))" \
  BLOCK_GDS="$(if $(filter ebro_fec,$(1)),$(abspath $(BLOCK_GDS)))"

pnr_inputs = flow/$(2).tcl $(FLOW_COMMON) $(PNR_HOOKS_$(2)) $(PNR_SHARED_$(2)) $(SYNTH_NETLIST_$(1)) $(SDC_$(1)) \
  $(if $(filter ebro_fec,$(1)),$(ABSTRACTS) $(call BLOCK_LIBS,SS) $(call BLOCK_LIBS,FF))

define pnr_stage
$(PNR_ROOT)/$(1)/$(2).stamp: $(3) $(4) FORCE
	@mkdir -p $(PNR_ROOT)/$(1)
	@sections=$$$$($(call LEVEL_SECTIONS,$(1),$(2))) || exit 1; \
	sum=$$$$({ cat $(call pnr_inputs,$(1),$(2)) $(3); printf '%s\n' "$$$$sections"; } | sha256sum | cut -c1-64); \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "pnr: $(1) $(2)"; \
	  cd $(PNR_ROOT)/$(1) && env $(call pnr_env,$(1)) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2).log \
	    $(abspath flow/$(2).tcl) > $(2).out 2>&1 || { tail -20 $(2).out; exit 1; }; \
	  cd $(CURDIR) && echo $$$$sum > $$@; \
	fi
endef

$(foreach level,$(PNR_LEVELS),\
  $(eval $(call pnr_stage,$(level),floorplan,,$(SYNTH_NETLIST_$(level)))) \
  $(eval $(call pnr_stage,$(level),macros,$(PNR_ROOT)/$(level)/floorplan.stamp)) \
  $(eval $(call pnr_stage,$(level),pins,$(PNR_ROOT)/$(level)/macros.stamp)) \
  $(eval $(call pnr_stage,$(level),pdn,$(PNR_ROOT)/$(level)/pins.stamp)) \
  $(eval $(call pnr_stage,$(level),scan_swap,$(PNR_ROOT)/$(level)/pdn.stamp)) \
  $(eval $(call pnr_stage,$(level),place,$(PNR_ROOT)/$(level)/scan_swap.stamp)) \
  $(eval $(call pnr_stage,$(level),cts,$(PNR_ROOT)/$(level)/place.stamp)) \
  $(eval $(call pnr_stage,$(level),grt,$(PNR_ROOT)/$(level)/cts.stamp)) \
  $(eval $(call pnr_stage,$(level),route,$(PNR_ROOT)/$(level)/grt.stamp)) \
  $(eval $(call pnr_stage,$(level),repair,$(PNR_ROOT)/$(level)/route.stamp)) \
  $(eval $(call pnr_stage,$(level),eco,$(PNR_ROOT)/$(level)/repair.stamp)) \
  $(eval $(call pnr_stage,$(level),final,$(PNR_ROOT)/$(level)/eco.stamp $(if $(filter ebro_fec,$(level)),$(BLOCK_GDS)))))

$(BLOCK_GDS): $(PNR_ROOT)/%/final.gds: $(PNR_ROOT)/%/final.stamp

# --------------------------------------------------------------------------
# Abstracts, one session a corner
# --------------------------------------------------------------------------
define pnr_abstract
$(PNR_ROOT)/$(1)/abstract/$(1).lef: $(PNR_ROOT)/$(1)/final.stamp flow/abstract.tcl
	@mkdir -p $(PNR_ROOT)/$(1)/abstract
	cd $(PNR_ROOT)/$(1) && env $(call pnr_env,$(1)) ABSTRACT_VIEW=lef \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log abstract_lef.log \
	  $(abspath flow/abstract.tcl) > abstract_lef.out 2>&1
$(PNR_ROOT)/$(1)/abstract/$(1)_%.lib: $(PNR_ROOT)/$(1)/final.stamp flow/abstract.tcl
	@mkdir -p $(PNR_ROOT)/$(1)/abstract
	cd $(PNR_ROOT)/$(1) && env $(call pnr_env,$(1)) ABSTRACT_VIEW=$$* SDC_FILE=$(abspath constraints/$(1).abstract.sdc) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log abstract_$$*.log \
	  $(abspath flow/abstract.tcl) > abstract_$$*.out 2>&1
endef
$(foreach p,$(PARTITIONS),$(eval $(call pnr_abstract,$(p))))

# --------------------------------------------------------------------------
# Checks and pictures
# --------------------------------------------------------------------------
pnr-check-%: $(PNR_ROOT)/%/place.stamp
	cd $(PNR_ROOT)/$* && env $(call pnr_env,$*) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log check.log \
	  $(abspath flow/check_floorplan.tcl) > check.out 2>&1 || { cat check.out | grep -v '^read' | tail -30; exit 1; }
	@grep '^check' $(PNR_ROOT)/$*/check.out

# The checks must fail on a lane with a turned macro, a pin on the wrong
# edge, a cut chain, two macros on top of each other, a cell without power
# and a flop without clock, and on constraints with one that matches
# nothing. This target passes only when every one of them fails.
pnr-check-faults: $(PNR_ROOT)/ebro_lane/place.stamp
	@mkdir -p $(PNR_ROOT)/faults
	cd $(PNR_ROOT)/faults && env $(call pnr_env,ebro_lane) RESULTS_DIR=$(abspath $(PNR_ROOT)/faults) \
	  FLOW_DIR=$(abspath flow) GOOD_DIR=$(abspath $(PNR_ROOT)/ebro_lane) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(abspath tests/cases/floorplan_faults.tcl) > faults.out 2>&1
	cd $(PNR_ROOT)/faults && ! env $(call pnr_env,ebro_lane) RESULTS_DIR=$(abspath $(PNR_ROOT)/faults) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit $(abspath flow/check_floorplan.tcl) > check.out 2>&1
	cd $(PNR_ROOT)/faults && ! env $(call pnr_env,ebro_lane) RESULTS_DIR=$(abspath $(PNR_ROOT)/faults) FLOW_DIR=$(abspath flow) \
	  $(LAYPNR) --no-guess -threads $(PNR_THREADS) -no_splash -exit $(abspath tools/pnr_check.tcl) > check_place.out 2>&1
	cd $(PNR_ROOT)/faults && ! env $(call pnr_env,ebro_lane) SDC_FILE=$(abspath tests/cases/unmatched.sdc) FLOW_DIR=$(abspath flow) \
	  $(LAYPNR) --no-guess -threads $(PNR_THREADS) -no_splash -exit $(abspath tools/pnr_check.tcl) > check_sdc.out 2>&1
	@grep -h '^check\|no-guess' $(PNR_ROOT)/faults/check.out $(PNR_ROOT)/faults/check_place.out $(PNR_ROOT)/faults/check_sdc.out

# Under --no-guess laypnr stops where a command drops or guesses, so an SDC
# command that matches nothing fails the check. At the top the lanes'
# lane_id pins are tied by design, and STA-3793 only notes that an abstract
# cannot show what a tied pin does inside, so it is let pass there.
PNR_CHECK_ALLOW_ebro_fec := STA-3793

pnr-check-place-%: $(PNR_ROOT)/%/place.stamp
	cd $(PNR_ROOT)/$* && env $(call pnr_env,$*) FLOW_DIR=$(abspath flow) \
	  $(LAYPNR) --no-guess $(if $(PNR_CHECK_ALLOW_$*),--allow $(PNR_CHECK_ALLOW_$*)) \
	  -threads $(PNR_THREADS) -no_splash -exit -log check_place.log \
	  $(abspath tools/pnr_check.tcl) > check_place.out 2>&1 || { grep -v '^read' check_place.out | tail -30; exit 1; }
	@grep '^check' $(PNR_ROOT)/$*/check_place.out

# The same checks on the routed database.
pnr-check-final-%: $(PNR_ROOT)/%/final.stamp
	cd $(PNR_ROOT)/$* && env $(call pnr_env,$*) CHECK_STAGE=final \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log check_final.log \
	  $(abspath flow/check_floorplan.tcl) > check_final.out 2>&1 || { grep '^check' check_final.out; exit 1; }
	@grep '^check' $(PNR_ROOT)/$*/check_final.out

pnr-image-final-%: $(PNR_ROOT)/%/final.stamp
	cd $(PNR_ROOT)/$* && QT_QPA_PLATFORM=offscreen env $(call pnr_env,$*) IMAGE_STAGE=final \
	  IMAGE_FILE=$(abspath doc/images/$*_final.png) \
	  $(OPENROAD) -no_splash -exit $(abspath flow/image.tcl) > image_final.out 2>&1

pnr-image-%: $(PNR_ROOT)/%/place.stamp
	cd $(PNR_ROOT)/$* && QT_QPA_PLATFORM=offscreen env $(call pnr_env,$*) \
	  IMAGE_FILE=$(abspath doc/images/$*_place.png) \
	  $(OPENROAD) -no_splash -exit $(abspath flow/image.tcl) > image.out 2>&1

# --------------------------------------------------------------------------
# Early sign-off of every level
# --------------------------------------------------------------------------
# A level named in EARLY_PLACED is judged on its placed DEF, the others on
# their synthesized netlist. Every level runs, and the target fails after
# the last one if any failed.
SIGNOFF        ?= signoff
SIGNOFF_ROOT   ?= build/signoff
EARLY_PLACED   ?= ebro_lane
early_file      = $(if $(filter $(1),$(EARLY_PLACED)),$(PNR_ROOT)/$(1)/place.def,$(SYNTH_NETLIST_$(1)))
early_inputs    = $(foreach level,$(PNR_LEVELS),$(if $(filter $(level),$(EARLY_PLACED)),$(PNR_ROOT)/$(level)/place.stamp,$(SYNTH_NETLIST_$(level))))

early_run = $(SIGNOFF) run signoff/$(1).toml --early $(call early_file,$(1)) --out $(SIGNOFF_ROOT)/$(1).early \
  > $(SIGNOFF_ROOT)/$(1).early.log 2>&1 || failed="$$failed $(1)"; \
  echo "$(1) on $(call early_file,$(1)): $$(tail -1 $(SIGNOFF_ROOT)/$(1).early.log)";

signoff-early: $(early_inputs)
	@mkdir -p $(SIGNOFF_ROOT)
	@failed=""; $(foreach level,$(PNR_LEVELS),$(call early_run,$(level))) \
	[ -z "$$failed" ] || { echo "early sign-off failed:$$failed"; exit 1; }

# --------------------------------------------------------------------------
# CI: the lane through placement and its checks
# --------------------------------------------------------------------------
pnr-ci: pnr-check-place-ebro_lane pnr-check-ebro_lane

# --------------------------------------------------------------------------
# Entry points
# --------------------------------------------------------------------------
.PHONY: pnr pnr-partitions pnr-abstracts pnr-check-faults pnr-ci signoff-early FORCE $(addprefix pnr-,$(PNR_LEVELS))
$(foreach level,$(PNR_LEVELS),$(eval pnr-$(level): $(PNR_ROOT)/$(level)/final.stamp))
pnr-abstracts: $(ABSTRACTS) $(call BLOCK_LIBS,SS) $(call BLOCK_LIBS,TT) $(call BLOCK_LIBS,FF)
pnr-partitions: pnr-ebro_lane pnr-ebro_chase
pnr: pnr-partitions pnr-abstracts pnr-ebro_fec
FORCE:
