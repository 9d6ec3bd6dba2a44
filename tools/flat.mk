# ==========================================================================
# flat.mk : flat timing of the top with its partitions in place
# ==========================================================================

# --------------------------------------------------------------------------
# Tools and folders
# --------------------------------------------------------------------------
LAYPNR          ?= laypnr
PNR_ROOT        ?= build/pnr
PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
FLAT_ROOT       ?= build/flat
FLAT_THREADS    ?= 4
FLAT_JOBS       ?= 2
FLAT_TOP        := ebro_fec
FLAT_PARTITIONS := ebro_lane ebro_chase
FLAT_LEVELS     := $(FLAT_TOP) $(FLAT_PARTITIONS)
FLAT_CORNERS    := SS FF
FLAT_MODES      := func shift
FLAT_SESSIONS   := $(foreach c,$(FLAT_CORNERS),$(foreach m,$(FLAT_MODES),$(c)_$(m)))
FLAT_SECTIONS   := summary,link,parasitic annotation,setup paths,hold paths,clock skew,clock latency,latency by instance,boundary,verdict

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# FLAT_FROM=final times the signed-off files: for each level, the netlist
# and the parasitics that the level's whole sign-off run (FLAT_SIGNOFF/NAME)
# wrote and timed, each corner with its own file. FLAT_FROM=flow times the
# layout flow's routed netlists and SPEF instead, an in-flow estimate whose
# extraction leaves out the cut resistances. Any other stage name (place,
# cts, grt) times views written from that stage's database, with estimated
# parasitics and, before the tree, ideal clocks.
FLAT_FROM       ?= final
FLAT_OUT        ?= $(FLAT_ROOT)/$(FLAT_FROM)
FLAT_VIEWS       = $(FLAT_ROOT)/views/$(FLAT_FROM)
FLAT_SIGNOFF    ?= build/signoff

ifeq ($(FLAT_FROM),final)
FLAT_TREES      ?= 1
FLAT_PREPARE    := flat-runs
define flat_level
FLAT_RUN_$(1)     ?= $(FLAT_SIGNOFF)/$(1)
FLAT_NETLIST_$(1) ?= $$(FLAT_RUN_$(1))/layout/final.v
$(foreach c,$(FLAT_CORNERS),FLAT_SPEF_$(1)_$(c) ?= $$(FLAT_RUN_$(1))/parasitics/$(c).spef
)
endef
else ifeq ($(FLAT_FROM),flow)
FLAT_TREES      ?= 1
FLAT_PREPARE    :=
define flat_level
FLAT_NETLIST_$(1) ?= $(PNR_ROOT)/$(1)/final.v
$(foreach c,$(FLAT_CORNERS),FLAT_SPEF_$(1)_$(c) ?= $(PNR_ROOT)/$(1)/final.spef
)
endef
else
FLAT_TREES      ?= $(if $(filter place,$(FLAT_FROM)),0,1)
FLAT_PREPARE    := flat-views
define flat_level
FLAT_NETLIST_$(1) ?= $$(FLAT_VIEWS)/$(1).v
$(foreach c,$(FLAT_CORNERS),FLAT_SPEF_$(1)_$(c) ?= $$(FLAT_VIEWS)/$(1).spef
)
endef
endif
$(foreach l,$(FLAT_LEVELS),$(eval $(call flat_level,$(l))))

FLAT_INPUTS      = $(foreach l,$(FLAT_LEVELS),$(FLAT_NETLIST_$(l)) $(foreach c,$(FLAT_CORNERS),$(FLAT_SPEF_$(l)_$(c))))

flat_env = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
  FLAT_TOP=$(FLAT_TOP) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_TREES=$(FLAT_TREES) \
  FLAT_ESTIMATED=$(if $(filter final flow,$(FLAT_FROM)),0,1) \
  FLAT_OUT=$(abspath $(FLAT_OUT)/$(1)_$(2)) FLAT_SDC=$(abspath constraints/$(FLAT_TOP).$(2).sdc) \
  $(foreach l,$(FLAT_LEVELS),FLAT_NETLIST_$(l)=$(abspath $(FLAT_NETLIST_$(l))) FLAT_SPEF_$(l)=$(abspath $(FLAT_SPEF_$(l)_$(1)))) \
  $(foreach p,$(FLAT_PARTITIONS),FLAT_PARTITION_SDC_$(p)=$(abspath constraints/$(p).sdc) FLAT_PORTS_$(p)=$(abspath signoff/$(p).toml))

# --------------------------------------------------------------------------
# Views of an earlier stage
# --------------------------------------------------------------------------
$(FLAT_VIEWS)/%.v: $(PNR_ROOT)/%/$(FLAT_FROM).odb tools/flat_views.tcl flow/common.tcl
	@mkdir -p $(FLAT_VIEWS)
	cd $(FLAT_VIEWS) && env FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) \
	  VIEW_DB=$(abspath $<) VIEW_STAGE=$(FLAT_FROM) VIEW_NETLIST=$*.v VIEW_SPEF=$*.spef \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(abspath tools/flat_views.tcl) > $*.out 2>&1 \
	  || { tail -20 $*.out; exit 1; }

flat-views: $(foreach l,$(FLAT_LEVELS),$(FLAT_VIEWS)/$(l).v)

# --------------------------------------------------------------------------
# Sign-off runs read
# --------------------------------------------------------------------------
# Each level's run must be a whole run of that level on the layout now in
# PNR_ROOT, and hold the netlist and every corner's parasitics.
FLAT_RUNS       ?= python3 flow/flat_runs.py

flat-runs:
	$(FLAT_RUNS) --pnr-root $(PNR_ROOT) --corners "$(FLAT_CORNERS)" \
	  $(foreach l,$(FLAT_LEVELS),$(l)=$(FLAT_RUN_$(l))$(if $(FLAT_NAME_$(l)),=$(FLAT_NAME_$(l))))

# Bad runs built by tests/cases/flat_runs_fault.sh: each must be refused
# for its own reason, and the good one taken.
FLAT_RUNS_FAULT ?= $(FLAT_ROOT)/runs-fault

flat-runs-fault:
	bash tests/cases/flat_runs_fault.sh $(FLAT_RUNS_FAULT) "$(FLAT_RUNS)"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
# The judge fails on a negative worst setup or hold slack of a session, on
# a negative setup or hold slack of any boundary row, on a group with no
# timed path that it does not excuse by name, and on a missing file or a
# line it cannot read.
FLAT_VERDICT    ?= python3 flow/flat_verdict.py

# --------------------------------------------------------------------------
# One session for each corner and mode
# --------------------------------------------------------------------------
# A session fails when an input is missing, when laypnr ends with an error
# (an unannotated net among them) or when a section of its report is absent.
flat-session-%:
	@for file in $(FLAT_INPUTS); do \
	  [ -s $$file ] || { echo "flat: $* missing $$file"; exit 1; }; \
	done
	@rm -rf $(FLAT_OUT)/$* && mkdir -p $(FLAT_OUT)/$*
	@cd $(FLAT_OUT)/$* && /usr/bin/time -f "flat: $* wall %e s peak %M kB" -o time.txt \
	  env $(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
	  $(LAYPNR) -threads $(FLAT_THREADS) -no_splash -exit $(abspath flow/flat_timing.tcl) > session.out 2>&1 \
	  || { grep -v '^read ' session.out | tail -20; cat time.txt; echo "flat: $* failed"; exit 1; }
	@sections="$(FLAT_SECTIONS)"; IFS=,; for title in $$sections; do \
	  grep -qx "== $$title" $(FLAT_OUT)/$*/flat.rpt || { echo "flat: $* report lacks $$title"; exit 1; }; \
	done
	@grep -q '^PASS' $(FLAT_OUT)/$*/flat.rpt || { echo "flat: $* report has no verdict"; exit 1; }
	@grep -h '^flat: \(corner\|setup\|annotation\|link boxes\|boundary worst\)' $(FLAT_OUT)/$*/session.out; cat $(FLAT_OUT)/$*/time.txt

# --------------------------------------------------------------------------
# All sessions and the boundary table
# --------------------------------------------------------------------------
# Every session runs even when another fails, and the target fails after
# the last one if any did.
flat-timing: $(FLAT_PREPARE)
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS)) || status=1; \
	[ $$status = 0 ] || { echo "flat: timing failed"; exit 1; }
	@head -1 $(FLAT_OUT)/$(firstword $(FLAT_SESSIONS))/boundary.csv > $(FLAT_OUT)/boundary.csv
	@for session in $(FLAT_SESSIONS); do \
	  tail -n +2 $(FLAT_OUT)/$$session/boundary.csv >> $(FLAT_OUT)/boundary.csv; \
	done
	@echo "flat: boundary table in $(FLAT_OUT)/boundary.csv"
	@if $(FLAT_VERDICT) $(FLAT_OUT) $(FLAT_SESSIONS) > $(FLAT_OUT)/verdict.txt 2>&1; then \
	  cat $(FLAT_OUT)/verdict.txt; \
	else \
	  cat $(FLAT_OUT)/verdict.txt; echo "flat: timing verdict failed"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# The Chase SPEF of each corner is cut to half its nets. The target passes only when the
# flat timing fails, and fails on the unannotated Chase nets.
FLAT_FAULT_ROOT ?= $(FLAT_ROOT)/fault

flat-timing-fault: $(FLAT_PREPARE)
	@rm -rf $(FLAT_FAULT_ROOT) && mkdir -p $(FLAT_FAULT_ROOT)
	$(foreach c,$(FLAT_CORNERS),bash tests/cases/flat_spef_fault.sh $(FLAT_SPEF_ebro_chase_$(c)) \
	  $(FLAT_FAULT_ROOT)/ebro_chase_$(c).spef &&) true
	@if $(MAKE) --no-print-directory flat-timing FLAT_FROM=$(FLAT_FROM) FLAT_OUT=$(FLAT_FAULT_ROOT) \
	  $(foreach c,$(FLAT_CORNERS),FLAT_SPEF_ebro_chase_$(c)=$(FLAT_FAULT_ROOT)/ebro_chase_$(c).spef) \
	  > $(FLAT_FAULT_ROOT)/make.out 2>&1; then \
	  echo "flat: fault run passed on a cut SPEF"; exit 1; \
	fi
	@for session in $(FLAT_SESSIONS); do \
	  grep -q '^FAIL .*unannotated nets in u_chase' $(FLAT_FAULT_ROOT)/$$session/flat.rpt \
	    || { echo "flat: $$session did not fail on the cut SPEF"; exit 1; }; \
	  grep -h '^flat: annotation u_chase' $(FLAT_FAULT_ROOT)/$$session/session.out; \
	done
	@echo "flat: fault refused in every session"

# The boundary table of run 016 with one hold slack made negative (u_lane3
# scan_in, FF func). The target passes only when the judge refuses it on
# that row and on nothing else.
FLAT_VERDICT_CASE  ?= tests/cases/flat_verdict_hold
FLAT_VERDICT_FAULT ?= $(FLAT_ROOT)/verdict-fault

flat-verdict-fault:
	@rm -rf $(FLAT_VERDICT_FAULT) && mkdir -p $(FLAT_VERDICT_FAULT)
	@if $(FLAT_VERDICT) $(FLAT_VERDICT_CASE) $(FLAT_SESSIONS) > $(FLAT_VERDICT_FAULT)/verdict.txt 2>&1; then \
	  cat $(FLAT_VERDICT_FAULT)/verdict.txt; echo "flat: verdict passed a negative hold"; exit 1; \
	fi
	@grep -qx 'flat verdict: FAIL u_lane3 scan_in in FF func: hold_ps -3.0' $(FLAT_VERDICT_FAULT)/verdict.txt \
	  && grep -qx 'flat verdict: FAIL 1 failures' $(FLAT_VERDICT_FAULT)/verdict.txt \
	  || { cat $(FLAT_VERDICT_FAULT)/verdict.txt; echo "flat: verdict did not refuse the negative hold alone"; exit 1; }
	@grep '^flat verdict: FAIL' $(FLAT_VERDICT_FAULT)/verdict.txt
	@echo "flat: verdict refused the negative hold"

.PHONY: flat-views flat-runs flat-runs-fault flat-timing flat-timing-fault flat-verdict-fault
