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

# The plan is made in three steps. The patterns propose which endpoints
# are alike and which nets of the layout can stand for nets of the ECO; a
# combinational check of the two netlists' cones refuses those that differ
# or stay open; the plan then keeps only what the check proved, and the
# edited netlist is checked against the ECO's, register by register, where
# only the chain ends that the layout stitches may differ.
ECO_CHECK      = $(realpath $(ECO_PNR))/$(1)
eco_libs_quoted = $(call quoted_list,$(ECO_LIBS))
eco_plan_args   = --routed $(PNR_ROOT)/ebro_lane/final.v --eco $(ECO_NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
                  --reuse $(addprefix --carry ,$(ECO_CARRY)) --plan $(ECO_PNR)/plan.txt --summary $(ECO_PNR)/plan_summary.txt

# Registers whose cones are carried whole: with nets of the layout reused,
# the sign-off equivalence check left real_update[16] undecided.
ECO_CARRY      := u_arrival.real_update[16]

ECO_EDITED_JOB := registers: paired\nclock: ['clk']\nconstants: {scan_en: 0$(comma) test_mode: 0}\nignored_cells: ['TAPCELL_ASAP7_75t_R']

# $(1) folder, $(2) golden, $(3) candidate, $(4) top, $(5) extra job lines
define eco_job
	sed -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(3)|" -e "s|@TOP@|$(4)|" -e "s|@LIBS@|$(eco_libs_quoted)|" \
	    -e "s|@EXTRA@|$(5)|" -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    tools/eqcheck/eco_job.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log; [ $$status = 0 ] || [ $$status = 2 ]
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  objects = [o for reason in report["reasons"] for o in reason.get("objects", [])]; \
	  assert report["verdict"] == "EQUIVALENT" or objects, "no points listed"; \
	  open(sys.argv[2], "w").write("".join(o + "\n" for o in objects))' $(1)/report.json $(1)/points.txt
endef

$(ECO_PNR)/plan.stamp: $(ECO_PNR)/start.stamp $(ECO_NETLIST) flow/eco_plan.py FORCE
	@sum=$$(cat tools/eco_pnr.mk tools/eqcheck/eco_job.yaml.in flow/eco_plan.py $(PNR_ROOT)/ebro_lane/final.v \
	  $(ECO_NETLIST) $(ECO_PNR)/start.stamp | sha256sum | cut -c1-64); \
	if [ "$$sum" != "$$(cat $@ 2>/dev/null)" ]; then \
	  echo "eco: ebro_lane plan"; \
	  $(MAKE) --no-print-directory eco-plan-steps && echo $$sum > $@; \
	fi

.PHONY: eco-plan-steps
eco-plan-steps:
	rm -rf $(ECO_PNR)/cones $(ECO_PNR)/edited && mkdir -p $(ECO_PNR)/cones/in $(ECO_PNR)/edited/in
	$(PYTHON) flow/eco_plan.py $(eco_plan_args) --cones $(ECO_PNR)/cones > $(ECO_PNR)/plan.out 2>&1 \
	  || { tail -5 $(ECO_PNR)/plan.out; exit 1; }
	$(call eco_job,$(call ECO_CHECK,cones),eco.v,routed.v,cones,)
	$(PYTHON) flow/eco_plan.py $(eco_plan_args) --cones $(ECO_PNR)/cones --differs $(ECO_PNR)/cones/points.txt \
	  --netlist $(ECO_PNR)/edited/in/edited.v >> $(ECO_PNR)/plan.out 2>&1 || { tail -5 $(ECO_PNR)/plan.out; exit 1; }
	cp $(ECO_NETLIST) $(ECO_PNR)/edited/in/eco.v
	$(call eco_job,$(call ECO_CHECK,edited),eco.v,edited.v,ebro_lane,$(ECO_EDITED_JOB))
	@if grep -v '^differs scan_out\[[0-9]*\]$$' $(ECO_PNR)/edited/points.txt; then \
	  echo "eco: the edited netlist differs from the ECO's at the points above"; exit 1; fi
	@grep -h 'endpoints_changed\|cone_cells\|nets_reused\|points_refused' $(ECO_PNR)/plan_summary.txt

# ---- release 1.0's port timing -------------------------------------------------
# $(1) table, $(2) level, $(3) level's constraint files, $(4) partition env
eco_port_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) SDC_FILE=$(abspath $(firstword $(3))) \
  PORT_DB=$(abspath $(PNR_ROOT)/$(2)/final.odb) PORT_SPEF=$(abspath $(PNR_ROOT)/$(2)/final.spef) \
  PORT_SOURCE=$(if $(filter ebro_fec,$(2)),top,lane) PORT_TABLE=$(1).txt $(4)

define eco_port_table
$(ECO_PNR)/$(1).stamp: $(PNR_ROOT)/$(2)/final.stamp FORCE
	@mkdir -p $(ECO_PNR)
	@sum=$$$$(cat flow/eco_port_timing.tcl $(FLOW_COMMON) $(3) $(PNR_ROOT)/$(2)/final.stamp \
	  $(if $(filter ebro_fec,$(2)),$(foreach p,$(PARTITIONS),$(PNR_ROOT)/$(p)/final.stamp)) | sha256sum | cut -c1-64); \
	if [ "$$$$sum" != "$$$$(cat $$@ 2>/dev/null)" ]; then \
	  echo "eco: $(1)"; \
	  cd $(ECO_PNR) && env $(call eco_port_env,$(1),$(2),$(3),$(4)) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(1).log \
	    $(abspath flow/eco_port_timing.tcl) > $(1).out 2>&1 || { tail -20 $(1).out; exit 1; }; \
	  cd $(CURDIR) && echo $$$$sum > $$@; \
	fi
endef

$(eval $(call eco_port_table,port_lane,ebro_lane,constraints/ebro_lane.func.sdc constraints/ebro_lane.sdc,))
$(eval $(call eco_port_table,port_top,ebro_fec,constraints/ebro_fec.func.sdc constraints/ebro_fec.sdc,\
  BLOCK_LEFS="$(abspath $(ABSTRACTS))" BLOCK_LIBS_SS="$(abspath $(call BLOCK_LIBS,SS))"))

# ---- layout stages ------------------------------------------------------------
# eco_route routes and repairs; eco holds the ports to what the top leaves
# them (flow/eco_ports.tcl).
$(eval $(call eco_stage,eco_place,$(ECO_PNR)/plan.stamp,flow/eco_place.tcl $(FLOW_COMMON) $(ECO_SECTIONS) tools/hooks/repair_design.tcl,flow/eco_place.tcl))
$(eval $(call eco_stage,eco_route,$(ECO_PNR)/eco_place.stamp,flow/eco_route.tcl flow/eco_routed.tcl $(FLOW_COMMON) $(ECO_SECTIONS) flow/route_options.tcl tools/hooks/routed_repair.tcl tools/hooks/routed_checks.tcl,flow/eco_route.tcl))
$(eval $(call eco_stage,eco,$(ECO_PNR)/eco_route.stamp $(ECO_PNR)/port_lane.stamp $(ECO_PNR)/port_top.stamp,flow/eco_ports.tcl flow/eco_routed.tcl $(FLOW_COMMON) $(ECO_SECTIONS) flow/route_options.tcl tools/hooks/port_repair.tcl tools/hooks/routed_checks.tcl,flow/eco_ports.tcl))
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

# One XNOR2 of the carried cones becomes an XOR2 in a copy of the edited
# netlist. The target passes only when the check then names a point other
# than the chain ends.
.PHONY: eco-plan-fault
eco-plan-fault: $(ECO_PNR)/plan.stamp
	rm -rf $(ECO_PNR)/edited_fault && mkdir -p $(ECO_PNR)/edited_fault/in
	cp $(ECO_PNR)/edited/in/eco.v $(ECO_PNR)/edited_fault/in/
	awk '!done && /^  XNOR2x[0-9p]+_ASAP7_75t_[A-Z]+ .*\.eco/ { sub(/XNOR2/, "XOR2"); print "changed", $$2 > "/dev/stderr"; done = 1 } { print }' \
	    $(ECO_PNR)/edited/in/edited.v > $(ECO_PNR)/edited_fault/in/edited.v
	$(call eco_job,$(call ECO_CHECK,edited_fault),eco.v,edited.v,ebro_lane,$(ECO_EDITED_JOB))
	grep -v '^differs scan_out\[[0-9]*\]$$' $(ECO_PNR)/edited_fault/points.txt > $(ECO_PNR)/edited_fault/refused.txt
	head -3 $(ECO_PNR)/edited_fault/refused.txt
	@echo "eco-plan-fault: the changed cell is refused"
