# ============================================================================
# eco.mk : patched copy of the sources for the credit ECO
# ============================================================================

ECO_SRC        := build/eco/src
ECO_PATCHES    := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_CASES      := eco/cases
ECO_CASE_CHECK := build/eco/cases-check

.PHONY: eco-src eco-cases eco-cases-check

# The copy is made again from scratch every time, since it takes a second
# and a partial patch must never survive into it.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: $(ECO_SRC) holds rtl, model, tb and tests with $(words $(ECO_PATCHES)) patches"

# Case files of the ECO, written by the patched model
eco-cases: eco-src
	python3 $(ECO_SRC)/model/cases.py --directory $(ECO_CASES)

# The committed case files must be those that the patched model writes.
eco-cases-check: eco-src
	rm -rf $(ECO_CASE_CHECK) && mkdir -p $(ECO_CASE_CHECK)
	python3 $(ECO_SRC)/model/cases.py --directory $(ECO_CASE_CHECK)
	diff -r $(ECO_CASE_CHECK) $(ECO_CASES) > build/eco/cases-check.diff \
	  || { head -20 build/eco/cases-check.diff; echo "eco: eco/cases differ from the patched model"; exit 1; }
	@echo "eco: eco/cases match the patched model"

# ----------------------------------------------------------------------------
# Credit burst on both releases
# ----------------------------------------------------------------------------
# credit_burst at four credits must pass on release 1.0's RTL with decodes
# held and fail on the ECO's, and at eight credits the other way round.
# Each bench run stands alone, so the target judges the four verdicts.
ECO_BURST      := build/eco/burst

.PHONY: eco-burst
eco-burst: eco-src
	rm -rf $(ECO_BURST) && mkdir -p $(ECO_BURST)
	python3 $(ECO_SRC)/model/cases.py --credits 4 credit_burst --directory $(ECO_BURST)/release-cases
	python3 eco/burst_configs.py $(ECO_BURST) $(ECO_BURST)/release-cases
	for rtl in release eco; do \
	  $(SIGNOFF) run $(ECO_BURST)/$${rtl}_burst.toml --only design,bench -j 4 -v \
	    --out build/signoff/burst-$$rtl > $(ECO_BURST)/$$rtl.log 2>&1; \
	  grep -h 'run/test=credit_burst' $(ECO_BURST)/$$rtl.log; \
	done
	grep -q 'pass run/test=credit_burst,case_dir=release-cases' $(ECO_BURST)/release.log
	grep -q 'fail run/test=credit_burst,case_dir=cases: .*HELD reads 00000002 (2), case gives 00000000' $(ECO_BURST)/release.log
	grep -q 'fail run/test=credit_burst,case_dir=release-cases: .*HELD reads 00000000 (0), case gives 00000002' $(ECO_BURST)/eco.log
	grep -q 'pass run/test=credit_burst,case_dir=cases' $(ECO_BURST)/eco.log
	@echo "eco: credit_burst holds 2 decodes on release 1.0's RTL and none on the ECO's"

# ----------------------------------------------------------------------------
# Held-over credit lost
# ----------------------------------------------------------------------------
# The second burst of credit_return needs every credit that lane 0 returned
# to lane 2 in its spread. A copy of the ECO's RTL whose held-over bits
# never set must hold a decode for credits there, and the ECO's RTL must not.
ECO_HOLDOVER   := build/eco/holdover
ECO_LOST_RTL   := $(ECO_HOLDOVER)/rtl

.PHONY: eco-holdover
eco-holdover: eco-src
	rm -rf $(ECO_HOLDOVER) && mkdir -p $(ECO_HOLDOVER)
	cp -r $(ECO_SRC)/rtl $(ECO_LOST_RTL)
	sed -i "s/pending <= pending_next;/pending <= '0;/" $(ECO_LOST_RTL)/ebro_lane_buffer.sv
	test "$$(grep -c "pending *<= '0;" $(ECO_LOST_RTL)/ebro_lane_buffer.sv)" = 2
	python3 eco/holdover_configs.py $(ECO_HOLDOVER) $(ECO_LOST_RTL)
	for rtl in eco lost; do \
	  $(SIGNOFF) run $(ECO_HOLDOVER)/$${rtl}_holdover.toml --only design,bench -j 4 -v \
	    --out build/signoff/holdover-$$rtl > $(ECO_HOLDOVER)/$$rtl.log 2>&1; \
	  grep -h 'run/test=credit_return' $(ECO_HOLDOVER)/$$rtl.log; \
	done
	grep -q 'pass run/test=credit_return,case_dir=cases' $(ECO_HOLDOVER)/eco.log
	grep -q 'fail run/test=credit_return,case_dir=cases: .*HELD reads 00000001 (1), case gives 00000000 (0)' $(ECO_HOLDOVER)/lost.log
	@echo "eco: credit_return holds a decode with the held-over credit lost and none on the ECO's RTL"

# ----------------------------------------------------------------------------
# Synthesis and equivalence check of the patched lane
# ----------------------------------------------------------------------------
# The release's synthesis rules run on the patched copy, with the file list
# of the ECO's design file and a build folder of their own.
ECO_SYNTH      := build/eco/synth
eco_lane_files  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/ebro_lane_eco.json"))["files"]))')

.PHONY: eco-synth eco-equiv
eco-synth: eco-src
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) 'SYNTH_FILES_ebro_lane=$(eco_lane_files)' synth-ebro_lane

eco-equiv: eco-synth
	$(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH) 'SYNTH_FILES_ebro_lane=$(eco_lane_files)' equiv-ebro_lane

# ----------------------------------------------------------------------------
# Scan flush, reset from X and flat timing of the ECO's layouts
# ----------------------------------------------------------------------------
# The release's rules run on the ECO's routed netlists, its RTL and its
# sign-off runs, each in a folder of its own.
ECO_SIM        := build/eco/sim
eco_fec_files   = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/ebro_fec_eco.json"))["files"] if not f.startswith("models/")))')
eco_sim_vars    = SIM_DIR=$(ECO_SIM) SIM_NETLIST_ebro_lane=build/eco/pnr/ebro_lane/final.v \
                  SIM_NETLIST_ebro_fec=build/eco/pnr/ebro_fec/final.v 'SYNTH_FILES_ebro_fec=$(eco_fec_files)'
eco_flat_vars   = FLAT_OUT=build/flat/eco FLAT_RUN_ebro_lane=build/signoff/ebro_lane_eco \
                  FLAT_RUN_ebro_fec=build/signoff/ebro_fec_eco FLAT_RUN_ebro_chase=build/signoff/ebro_chase \
                  FLAT_NAME_ebro_lane=ebro_lane_eco FLAT_NAME_ebro_fec=ebro_fec_eco

.PHONY: eco-scan-shift eco-reset-x eco-flat
eco-scan-shift: eco-src
	$(MAKE) --no-print-directory $(eco_sim_vars) scan-shift-ebro_lane scan-shift-ebro_fec

eco-reset-x: eco-src
	$(MAKE) --no-print-directory $(eco_sim_vars) reset-x-ebro_lane reset-x-ebro_fec reset-x-rtl

eco-flat:
	$(MAKE) --no-print-directory $(eco_flat_vars) flat-timing

# ----------------------------------------------------------------------------
# Picture of the ECO lane
# ----------------------------------------------------------------------------
# New cells red, kept cells grey, on release 1.0's routed lane.
.PHONY: eco-picture
eco-picture:
	$(PYTHON) flow/eco_picture.py build/pnr/ebro_lane/final.def build/eco/pnr/ebro_lane/final.def \
	  doc/images/ebro_lane_eco_cells.png --scale 3

# ----------------------------------------------------------------------------
# The top's own layout under the ECO
# ----------------------------------------------------------------------------
# The ECO leaves the top's layout as release 1.0 has it, so its final DEF
# must equal the release's byte for byte. The fault target moves one cell
# in a copy and passes only when the comparison refuses it.
ECO_TOP_DEF     := build/eco/pnr/ebro_fec/final.def
RELEASE_TOP_DEF := build/pnr/ebro_fec/final.def

.PHONY: eco-top-same eco-top-same-fault
eco-top-same:
	cmp $(RELEASE_TOP_DEF) $(ECO_TOP_DEF)
	@sha256sum $(RELEASE_TOP_DEF) $(ECO_TOP_DEF)
	@echo "eco: the top's final DEF is release 1.0's"

eco-top-same-fault:
	mkdir -p build/eco/faults
	awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' \
	  $(ECO_TOP_DEF) > build/eco/faults/top_moved.def
	! cmp -s $(RELEASE_TOP_DEF) build/eco/faults/top_moved.def
	@echo "eco: a top with one cell moved is refused"

# ----------------------------------------------------------------------------
# Whole sign-off of the credit ECO
# ----------------------------------------------------------------------------
# After release 1.0's layouts exist (make signoff, or make pnr), the ECO is
# built on them, each of its levels is signed off whole, the lane first,
# and its own checks follow. Every step runs, and the target fails after
# the last one if any failed.
ECO_OWN_CHECKS := eco-scan-shift eco-reset-x eco-flat eco-top-same eco-top-same-fault eco-plan-fault
ECO_TIMES      := build/signoff/eco_steps.txt

.PHONY: eco-signoff
eco-signoff:
	mkdir -p $(dir $(ECO_TIMES)) && rm -f $(ECO_TIMES)
	status=0; \
	$(call timed,$(ECO_TIMES),eco-equiv) $(MAKE) eco-equiv || status=1; \
	$(call timed,$(ECO_TIMES),eco-lane) $(MAKE) eco-lane eco-views eco-top || status=1; \
	$(call signoff_steps,$(ECO_TIMES),ebro_lane_eco ebro_fec_eco,$(ECO_OWN_CHECKS))

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# After make signoff: release runs of the ECO lane, the Chase (unchanged
# since release 1.0) and the ECO top, each into a folder of its own and the
# top last; flat timing on those runs' parasitics; then the hand-off of the
# ECO lane and top with release 1.0's Chase, its SPEF files from the
# release runs, and its fault cases. Every step runs, and the target fails
# after the last one if any failed. ECO_RELEASE_RUN names the run in the
# manifests.
ECO_RELEASE_ROOT  := build/signoff-release-1.1
ECO_RELEASE_TIMES := build/signoff/release-1.1-steps.txt
ECO_RELEASE_RUN   ?= $(HANDOFF_RUN)
ECO_RELEASE_LEVELS := ebro_lane=ebro_lane_eco ebro_chase=ebro_chase ebro_fec=ebro_fec_eco
eco_release_vars   = HANDOFF_ROOT=build/handoff-1.1 HANDOFF_SIGNOFF=$(ECO_RELEASE_ROOT) \
                     HANDOFF_LAYOUT_ebro_lane=build/eco/pnr/ebro_lane HANDOFF_LAYOUT_ebro_fec=build/eco/pnr/ebro_fec

.PHONY: release-1.1
release-1.1:
	mkdir -p $(ECO_RELEASE_ROOT) && rm -f $(ECO_RELEASE_TIMES)
	status=0; \
	for pair in $(ECO_RELEASE_LEVELS); do \
	  level=$${pair%%=*}; config=$${pair#*=}; \
	  $(call timed,$(ECO_RELEASE_TIMES),release-$$config) $(SIGNOFF) run signoff/$$config.toml --release \
	    --out build/signoff/release-$$config || status=1; \
	  ln -sfn ../signoff/release-$$config $(ECO_RELEASE_ROOT)/$$level; \
	done; \
	$(call timed,$(ECO_RELEASE_TIMES),eco-flat) $(MAKE) $(eco_flat_vars) FLAT_OUT=build/flat/release-1.1 \
	  FLAT_RUN_ebro_lane=$(ECO_RELEASE_ROOT)/ebro_lane FLAT_RUN_ebro_chase=$(ECO_RELEASE_ROOT)/ebro_chase \
	  FLAT_RUN_ebro_fec=$(ECO_RELEASE_ROOT)/ebro_fec flat-timing || status=1; \
	$(call timed,$(ECO_RELEASE_TIMES),handoff) $(MAKE) $(eco_release_vars) HANDOFF_RUN=$(ECO_RELEASE_RUN) handoff || status=1; \
	$(call timed,$(ECO_RELEASE_TIMES),handoff-fault) $(MAKE) $(eco_release_vars) handoff-fault || status=1; \
	cat $(ECO_RELEASE_TIMES); \
	exit $$status
