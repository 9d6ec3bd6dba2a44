# ==========================================================================
# eco_pnr.mk : credit ECO on the release's routed lane, run by laypnr
# ==========================================================================

ECO_PNR        := build/eco/pnr/ebro_lane
ECO_NETLIST    := build/eco/synth/ebro_lane/netlist.v
ECO_LIBS        = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)) \
                  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(PLATFORM_LIB)/fakeregfile_128x64.lib
ECO_SECTIONS   := flow/levels.tcl flow/ebro_lane.tcl flow/eco_settings.tcl

eco_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) DESIGN_NAME=ebro_lane TOOL_HOOKS=$(abspath tools/hooks) \
  RESULTS_DIR=$(abspath $(ECO_PNR)) SYNTH_NETLIST=$(abspath $(ECO_NETLIST)) \
  SDC_FILE=$(abspath constraints/ebro_lane.func.sdc) ECO_PLAN=$(abspath $(ECO_PNR))/plan.txt \
  BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF= BLOCK_GDS=

# A stage runs again when the sum of its inputs' content changes.
define eco_stage
$(ECO_PNR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO_PNR)
	@sum=$$$$(cat $(3) $(2) | sha256sum | cut -c1-64); \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "eco: ebro_lane $(1)"; \
	  cd $(ECO_PNR) && env $(eco_env) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(1).log \
	    $(abspath $(4)) > $(1).out 2>&1 || { tail -20 $(1).out; exit 1; }; \
	  cd $(CURDIR) && echo $$$$sum > $$@; \
	fi
endef

# ---- start database and plan ------------------------------------------------
$(ECO_PNR)/start.stamp: $(PNR_ROOT)/ebro_lane/final.stamp FORCE
	@mkdir -p $(ECO_PNR)
	@sum=$$(sha256sum $(PNR_ROOT)/ebro_lane/final.odb | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	  cp $(PNR_ROOT)/ebro_lane/final.odb $(ECO_PNR)/start.odb && echo $$sum > $@; \
	fi

$(ECO_PNR)/plan.stamp: $(ECO_PNR)/start.stamp $(ECO_NETLIST) flow/eco_plan.py FORCE
	@sum=$$(cat flow/eco_plan.py $(PNR_ROOT)/ebro_lane/final.v $(ECO_NETLIST) $(ECO_PNR)/start.stamp | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "eco: ebro_lane plan"; \
	  $(PYTHON) flow/eco_plan.py --routed $(PNR_ROOT)/ebro_lane/final.v --eco $(ECO_NETLIST) \
	    $(addprefix --lib ,$(ECO_LIBS)) --plan $(ECO_PNR)/plan.txt --summary $(ECO_PNR)/plan_summary.txt \
	    > $(ECO_PNR)/plan.out 2>&1 || { tail -5 $(ECO_PNR)/plan.out; exit 1; }; \
	  echo $$sum > $@; \
	fi

# ---- layout stages ------------------------------------------------------------
$(eval $(call eco_stage,eco_place,$(ECO_PNR)/plan.stamp,flow/eco_place.tcl $(FLOW_COMMON) $(ECO_SECTIONS) tools/hooks/repair_design.tcl,flow/eco_place.tcl))
$(eval $(call eco_stage,eco,$(ECO_PNR)/eco_place.stamp,flow/eco_route.tcl $(FLOW_COMMON) $(ECO_SECTIONS) flow/route_options.tcl tools/hooks/routed_repair.tcl tools/hooks/routed_checks.tcl,flow/eco_route.tcl))
$(eval $(call eco_stage,final,$(ECO_PNR)/eco.stamp,flow/final.tcl $(FLOW_COMMON) tools/hooks/write_gds.tcl,flow/final.tcl))

# ---- views, one session a corner ----------------------------------------------
$(ECO_PNR)/abstract/ebro_lane.lef: $(ECO_PNR)/final.stamp flow/abstract.tcl
	@mkdir -p $(ECO_PNR)/abstract
	cd $(ECO_PNR) && env $(eco_env) ABSTRACT_VIEW=lef \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log abstract_lef.log \
	  $(abspath flow/abstract.tcl) > abstract_lef.out 2>&1
$(ECO_PNR)/abstract/ebro_lane_%.lib: $(ECO_PNR)/final.stamp flow/abstract.tcl
	@mkdir -p $(ECO_PNR)/abstract
	cd $(ECO_PNR) && env $(eco_env) ABSTRACT_VIEW=$* SDC_FILE=$(abspath constraints/ebro_lane.abstract.sdc) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log abstract_$*.log \
	  $(abspath flow/abstract.tcl) > abstract_$*.out 2>&1

ECO_VIEWS      := $(ECO_PNR)/abstract/ebro_lane.lef $(foreach corner,SS TT FF,$(ECO_PNR)/abstract/ebro_lane_$(corner).lib)

.PHONY: eco-plan eco-place eco-lane eco-views
eco-plan: $(ECO_PNR)/plan.stamp
eco-place: $(ECO_PNR)/eco_place.stamp
eco-lane: $(ECO_PNR)/final.stamp
eco-views: $(ECO_VIEWS)

# ---- top assembled again with the ECO lane --------------------------------------
# The lane keeps its outline and pins, so the top's routed database stands,
# and its last stage runs again on the ECO lane's views and GDS.
ECO_TOP        := build/eco/pnr/ebro_fec
ECO_TOP_LEFS    = $(abspath $(ECO_PNR)/abstract/ebro_lane.lef $(PNR_ROOT)/ebro_chase/abstract/ebro_chase.lef)
ECO_TOP_LIBS    = $(abspath $(ECO_PNR)/abstract/ebro_lane_$(1).lib $(PNR_ROOT)/ebro_chase/abstract/ebro_chase_$(1).lib)
ECO_TOP_GDS     = $(abspath $(ECO_PNR)/final.gds $(PNR_ROOT)/ebro_chase/final.gds)

eco_top_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) DESIGN_NAME=ebro_fec TOOL_HOOKS=$(abspath tools/hooks) \
  RESULTS_DIR=$(abspath $(ECO_TOP)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST_ebro_fec)) \
  SDC_FILE=$(abspath $(SDC_ebro_fec)) BLOCK_LEFS="$(ECO_TOP_LEFS)" \
  BLOCK_LIBS_SS="$(call ECO_TOP_LIBS,SS)" BLOCK_LIBS_TT="$(call ECO_TOP_LIBS,TT)" \
  BLOCK_LIBS_FF="$(call ECO_TOP_LIBS,FF)" BLOCK_GDS="$(ECO_TOP_GDS)"

$(ECO_TOP)/final.stamp: $(ECO_VIEWS) $(ECO_PNR)/final.stamp $(PNR_ROOT)/ebro_fec/final.stamp FORCE
	@mkdir -p $(ECO_TOP)
	@sum=$$(cat flow/final.tcl $(FLOW_COMMON) tools/hooks/write_gds.tcl $(PNR_ROOT)/ebro_fec/eco.odb \
	  $(ECO_VIEWS) $(ECO_PNR)/final.gds | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "eco: ebro_fec final"; \
	  cp $(PNR_ROOT)/ebro_fec/eco.odb $(ECO_TOP)/eco.odb; \
	  cd $(ECO_TOP) && env $(eco_top_env) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log final.log \
	    $(abspath flow/final.tcl) > final.out 2>&1 || { tail -20 final.out; exit 1; }; \
	  cd $(CURDIR) && echo $$sum > $@; \
	fi

.PHONY: eco-top eco
eco-top: $(ECO_TOP)/final.stamp
eco: eco-synth eco-top
