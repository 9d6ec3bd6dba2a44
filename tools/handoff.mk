# ==========================================================================
# handoff.mk : hand-off folders of every level
# ==========================================================================

# --------------------------------------------------------------------------
# Folders
# --------------------------------------------------------------------------
HANDOFF_ROOT    ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_RUN     ?= $(shell tail -1 runs/runs.csv | cut -d, -f1)
HANDOFF_LEVELS  := ebro_lane ebro_chase ebro_fec
HANDOFF_CORNERS := SS TT FF

# Each level's layout folder
HANDOFF_LAYOUT_ebro_lane  ?= $(PNR_ROOT)/ebro_lane
HANDOFF_LAYOUT_ebro_chase ?= $(PNR_ROOT)/ebro_chase
HANDOFF_LAYOUT_ebro_fec   ?= $(PNR_ROOT)/ebro_fec
HANDOFF_TOP_DB   = $(HANDOFF_LAYOUT_ebro_fec)/final.odb
HANDOFF_VIEWS    = $(if $(filter ebro_fec,$(1)),$(HANDOFF_ROOT)/ebro_fec/ebro_fec.lef \
  $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/ebro_fec/ebro_fec_$(c).lib))

# --------------------------------------------------------------------------
# View sessions
# --------------------------------------------------------------------------
# The parasitics handed off are those of each level's sign-off run
# (HANDOFF_SIGNOFF/NAME/parasitics), copied by the collection. Only the
# top's LEF and its Liberty are written here, the Liberty on the top's
# signed-off parasitics, one laypnr session a corner, because views
# written with several corners loaded mix their clock-to-output. The
# sessions only read the layout folders and depend on no stage stamp, so that
# a shared build is never rerun.
handoff_block_libs = $(abspath $(foreach p,$(PARTITIONS),$(HANDOFF_LAYOUT_$(p))/abstract/$(p)_$(1).lib))
handoff_env = $(call pnr_env,$(1)) VIEW_DIR=$(abspath $(HANDOFF_ROOT)/$(1)) \
  SDC_FILE=$(abspath constraints/$(1).abstract.sdc) RESULTS_DIR=$(abspath $(HANDOFF_LAYOUT_$(1))) \
  BLOCK_LEFS="$(abspath $(foreach p,$(PARTITIONS),$(HANDOFF_LAYOUT_$(p))/abstract/$(p).lef))" \
  BLOCK_LIBS_SS="$(call handoff_block_libs,SS)" BLOCK_LIBS_TT="$(call handoff_block_libs,TT)" \
  BLOCK_LIBS_FF="$(call handoff_block_libs,FF)" \
  BLOCK_GDS="$(abspath $(foreach p,$(PARTITIONS),$(HANDOFF_LAYOUT_$(p))/final.gds))"

$(HANDOFF_ROOT)/ebro_fec/ebro_fec_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_SIGNOFF)/ebro_fec/parasitics/%.spef \
    flow/handoff_views.tcl flow/annotation.tcl flow/common.tcl constraints/ebro_fec.abstract.sdc constraints/ebro_fec.sdc
	@mkdir -p $(HANDOFF_ROOT)/work/ebro_fec $(HANDOFF_ROOT)/ebro_fec
	cd $(HANDOFF_ROOT)/work/ebro_fec && env $(call handoff_env,ebro_fec) HANDOFF_VIEW=$* \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_SIGNOFF)/ebro_fec/parasitics/$*.spef) \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log views_$*.log \
	  $(abspath flow/handoff_views.tcl) > views_$*.out 2>&1 || { tail -20 views_$*.out; exit 1; }

$(HANDOFF_ROOT)/ebro_fec/ebro_fec.lef: $(HANDOFF_TOP_DB) flow/handoff_views.tcl flow/common.tcl
	@mkdir -p $(HANDOFF_ROOT)/work/ebro_fec $(HANDOFF_ROOT)/ebro_fec
	cd $(HANDOFF_ROOT)/work/ebro_fec && env $(call handoff_env,ebro_fec) HANDOFF_VIEW=lef \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log views_lef.log \
	  $(abspath flow/handoff_views.tcl) > views_lef.out 2>&1 || { tail -20 views_lef.out; exit 1; }

# --------------------------------------------------------------------------
# Collection and check
# --------------------------------------------------------------------------
# Every level is collected even when another fails, and the target fails
# after the last one.
HANDOFF_ARGS = --pnr-root $(PNR_ROOT) --signoff-root $(HANDOFF_SIGNOFF) --out $(HANDOFF_ROOT) \
  $(foreach l,$(HANDOFF_LEVELS),--layout $(l)=$(HANDOFF_LAYOUT_$(l)))

.PHONY: handoff handoff-check handoff-fault
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call HANDOFF_VIEWS,$(level)))
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  python3 flow/handoff.py collect --level $$level --run "$(HANDOFF_RUN)" $(HANDOFF_ARGS) \
	    > $(HANDOFF_ROOT)/$$level.log 2>&1 || status=1; \
	  tail -1 $(HANDOFF_ROOT)/$$level.log; grep 'FAIL ' $(HANDOFF_ROOT)/$$level.log; \
	done; exit $$status

handoff-check:
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  python3 flow/handoff.py check --level $$level $(HANDOFF_ARGS) || status=1; \
	done; exit $$status

# Lane hand-offs with a changed SDC, a missing SPEF and a SPEF other than
# the sign-off run's must be refused (tests/cases/handoff_fault.sh). The
# top's SS Liberty session, given the top's signed-off SPEF cut to half its
# nets, must stop on the unannotated nets and write no Liberty.
HANDOFF_CUT ?= $(HANDOFF_ROOT)/fault/cut

handoff-fault:
	bash tests/cases/handoff_fault.sh $(HANDOFF_ROOT) $(HANDOFF_ROOT)/fault $(patsubst %/,%,$(dir $(HANDOFF_LAYOUT_ebro_lane))) \
	  $(HANDOFF_SIGNOFF)
	@rm -rf $(HANDOFF_CUT)
	bash tests/cases/flat_spef_fault.sh $(HANDOFF_SIGNOFF)/ebro_fec/parasitics/SS.spef \
	  $(HANDOFF_CUT)/signoff/ebro_fec/parasitics/SS.spef
	@if $(MAKE) --no-print-directory $(HANDOFF_CUT)/views/ebro_fec/ebro_fec_SS.lib \
	  HANDOFF_ROOT=$(HANDOFF_CUT)/views HANDOFF_SIGNOFF=$(HANDOFF_CUT)/signoff > $(HANDOFF_CUT)/make.out 2>&1; then \
	  echo "handoff: the top Liberty was written on a cut SPEF"; exit 1; \
	fi
	@[ ! -e $(HANDOFF_CUT)/views/ebro_fec/ebro_fec_SS.lib ] \
	  && grep -q 'loaded drivers unannotated, first' $(HANDOFF_CUT)/views/work/ebro_fec/views_SS.out \
	  || { echo "handoff: the Liberty session did not stop on the cut SPEF"; exit 1; }
	@grep -h '^handoff: SS annotation' $(HANDOFF_CUT)/views/work/ebro_fec/views_SS.out
	@echo "handoff: the Liberty session refused the cut SPEF"
