# ============================================================================
# synth.mk : synthesis and equivalence check of every level
# ============================================================================

GATESYN        ?= gatesyn
EQCHECK        ?= eqcheck
PYTHON         ?= python3
SYNTH_THREADS  ?= 4
EQCHECK_WALL   ?= 3600
SYNTH_DIR      := build/synth

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

PLATFORM_LIB   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS    := AO INVBUF OA SEQ SIMPLE
SYNTH_VTS      ?= RVT LVT

# The Chase engine missed the clock by 227 ps on RVT and LVT alone at its
# first synthesis, so its level also reads SLVT (17% of its cells then).
SYNTH_VTS_ebro_chase ?= RVT LVT SLVT

cell_libs = $(foreach vt,$(or $(SYNTH_VTS_$1),$(SYNTH_VTS)),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

# A partition's slow view replaces its box at the top once the layout flow
# has written it, under either name that the flow and sign-off use.
abstract_lib   = $(firstword $(wildcard build/pnr/$1/abstract/$1_SS.lib build/pnr/$1/$1_slow.lib))

macro_libs_ebro_lane  := $(PLATFORM_LIB)/fakeregfile_128x64.lib
macro_libs_ebro_chase := $(PLATFORM_LIB)/fakeram_256x128.lib
macro_libs_ebro_fec   := $(call abstract_lib,ebro_lane) $(call abstract_lib,ebro_chase)

boxes_ebro_fec        := $(if $(call abstract_lib,ebro_lane),,ebro_lane) $(if $(call abstract_lib,ebro_chase),,ebro_chase)
kept_ebro_fec         := u_reset
resets_ebro_lane      := rst_n
resets_ebro_chase     := rst_n
clocks_ebro_lane      := clk
clocks_ebro_chase     := clk
clocks_ebro_fec       := clk ahb_hclk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design file gives the sources once it exists. Until then every RTL
# file is read, package first, and the top is picked by name. SYNTH_FILES_NAME
# on the command line replaces both.
design_key     = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' designs/$1.json $2)
rtl_files      := rtl/ebro_pkg.sv $(filter-out rtl/ebro_pkg.sv,$(sort $(wildcard rtl/*.sv)))
synth_files    = $(or $(SYNTH_FILES_$1),$(filter-out models/%,$(if $(wildcard designs/$1.json),$(call design_key,$1,files),$(rtl_files))))
synth_include  = $(if $(wildcard designs/$1.json),$(call design_key,$1,inc))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hash of its input files and
# words. The stamp is rewritten only when that hash changes, so a stage
# redoes itself on new content and never on a new date alone.
define write_stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' $3; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth_words = top=$1 out=$(SYNTH_DIR)/$1 sdc=constraints/$1.func.sdc threads=$(SYNTH_THREADS) \
              'files=$(call synth_files,$1)' 'include=$(call synth_include,$1)' \
              'cell_libs=$(call cell_libs,$1)' 'macro_libs=$(macro_libs_$1)' \
              'boxes=$(boxes_$1)' 'resets=$(resets_$1)' 'kept=$(kept_$1)'

define synth_level
$(SYNTH_DIR)/$1/inputs.sha256: FORCE
	$$(call write_stamp,$$@,tools/synth.tcl $$(wildcard constraints/$1*.sdc) $$(call synth_files,$1) $$(call cell_libs,$1) $$(macro_libs_$1),$$(call synth_words,$1) $$(shell $(GATESYN) --version))

$(SYNTH_DIR)/$1/netlist.v: $(SYNTH_DIR)/$1/inputs.sha256
	rm -rf $(SYNTH_DIR)/$1/stages
	$(GATESYN) tools/synth.tcl $$(call synth_words,$1) > $(SYNTH_DIR)/$1/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/$1/synth.log; exit 1; }
	awk '/_ASAP7_75t_/ { n[substr($$$$1, match($$$$1, /_75t_/) + 5)]++ } END { for (vt in n) print vt, n[vt] }' $$@ | sort > $(SYNTH_DIR)/$1/vt.txt
	grep -h 'FLOW-040' $(SYNTH_DIR)/$1/synth.log

.PHONY: synth-$1
synth-$1: $(SYNTH_DIR)/$1/netlist.v
endef

$(foreach level,ebro_lane ebro_chase ebro_fec,$(eval $(call synth_level,$(level))))

# ----------------------------------------------------------------------------
# Equivalence check
# ----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder behind build/ with its inputs copied one below.
eqcheck_dir    = $(realpath $(SYNTH_DIR))/$1/eqcheck
comma          := ,
space          := $(subst ,, )
quoted_list    = $(subst $(space),$(comma)$(space),$(foreach word,$1,'$(word)'))
quoted_libs    = $(call quoted_list,$(call cell_libs,$1) $(macro_libs_$1))
quoted_clocks  = $(call quoted_list,$(clocks_$1))

# Where the reference holds an x, from a read past the end of a vector or an
# open case, the netlist may take any value there, as the RTL allows.
golden_x       = $(if $(shell grep -sE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$1/ref_findings.txt),dont_care,free)

define eqcheck_level
$(SYNTH_DIR)/$1/eqcheck.sha256: $(SYNTH_DIR)/$1/netlist.v FORCE
	$$(call write_stamp,$$@,tools/eqcheck/job.yaml.in $(SYNTH_DIR)/$1/netlist.v $(SYNTH_DIR)/$1/ref.v,$(EQCHECK_WALL) $$(shell $(EQCHECK) --version))

$(SYNTH_DIR)/$1/eqcheck.pass: $(SYNTH_DIR)/$1/eqcheck.sha256
	rm -rf $$(call eqcheck_dir,$1) $$@
	mkdir -p $$(call eqcheck_dir,$1)/in
	cp $(SYNTH_DIR)/$1/ref.v $(SYNTH_DIR)/$1/ref.v.boxes $(SYNTH_DIR)/$1/netlist.v $$(call eqcheck_dir,$1)/in/
	cp -r $(SYNTH_DIR)/$1/stages $$(call eqcheck_dir,$1)/in/stages
	sed -e "s|@TOP@|$1|" -e "s|@LIBS@|$$(call quoted_libs,$1)|" -e "s|@CLOCKS@|$$(call quoted_clocks,$1)|" \
	    -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" -e "s|@GOLDEN_X@|$$(call golden_x,$1)|" \
	    tools/eqcheck/job.yaml.in > $$(call eqcheck_dir,$1)/job.yaml
	cd $$(call eqcheck_dir,$1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' eqcheck.log; exit $$$$status
	touch $$@

.PHONY: equiv-$1
equiv-$1: $(SYNTH_DIR)/$1/eqcheck.pass
endef

$(foreach level,ebro_lane ebro_chase,$(eval $(call eqcheck_level,$(level))))

# ----------------------------------------------------------------------------
# Equivalence check of the placed netlist
# ----------------------------------------------------------------------------

PNR_ROOT       ?= build/pnr
LAYPNR         ?= laypnr
PLACE_VTS      := RVT LVT SLVT
SCAN_OUTPUTS   := scan_out
SCAN_CONSTANTS := scan_en: 0
x_findings     := ^(x|undriven|full_case|parallel_case)[[:space:]]

place_dir      = $(SYNTH_DIR)/$1/place
place_eq_dir   = $(realpath $(SYNTH_DIR))/$1/eqcheck_place

# The placed cells take every Vt of the layout flow, while the reference
# reads only those of synthesis.
place_libs     = $(foreach vt,$(PLACE_VTS),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(macro_libs_$1)
ref_options    = $(addprefix --lib ,$(call cell_libs,$1) $(macro_libs_$1)) $(addprefix --blackbox ,$(boxes_$1))

define eqcheck_place_level
$(call place_dir,$1)/inputs.sha256: $(SYNTH_DIR)/$1/netlist.v $(PNR_ROOT)/$1/place.stamp FORCE
	$$(call write_stamp,$$@,tools/eqcheck/place_netlist.tcl tools/eqcheck/place_job.yaml.in $(PNR_ROOT)/$1/place.odb $(SYNTH_DIR)/$1/netlist.v $$(call synth_files,$1) $$(call place_libs,$1),$(EQCHECK_WALL) '$(SCAN_CONSTANTS)' $(SCAN_OUTPUTS) $$(shell $(EQCHECK) --version) $$(shell $(LAYPNR) --version) $$(shell $(GATESYN) --version))

$(call place_dir,$1)/eqcheck.pass: $(call place_dir,$1)/inputs.sha256
	rm -rf $$(call place_eq_dir,$1) $$@
	mkdir -p $$(call place_eq_dir,$1)/in

	env PLACE_DB=$(abspath $(PNR_ROOT)/$1/place.odb) NETLIST_FILE=$(abspath $(call place_dir,$1))/netlist.v \
	    CORE_NETLIST_FILE=$$(call place_eq_dir,$1)/in/netlist.v SCAN_OUTPUTS='$(SCAN_OUTPUTS)' \
	    $(LAYPNR) -no_splash -exit tools/eqcheck/place_netlist.tcl > $(call place_dir,$1)/netlist.log 2>&1 \
	  || { tail -20 $(call place_dir,$1)/netlist.log; exit 1; }
	grep -h '^place_netlist' $(call place_dir,$1)/netlist.log

	$(GATESYN) ref --top $1 $$(call ref_options,$1) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    -o $$(call place_eq_dir,$1)/in/ref.v --findings $(call place_dir,$1)/ref_findings.txt \
	    $$(call synth_files,$1) > $(call place_dir,$1)/ref.log 2>&1 || { tail -20 $(call place_dir,$1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/$1/stages $$(call place_eq_dir,$1)/in/stages

	golden_x=free; grep -qE '$(x_findings)' $(call place_dir,$1)/ref_findings.txt && golden_x=dont_care; \
	sed -e "s|@TOP@|$1|" -e "s|@LIBS@|$$(call quoted_list,$$(call place_libs,$1))|" -e "s|@CLOCKS@|$$(call quoted_clocks,$1)|" \
	    -e "s|@CONSTANTS@|$(SCAN_CONSTANTS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" \
	    -e "s|@GOLDEN_X@|$$$$golden_x|" tools/eqcheck/place_job.yaml.in > $$(call place_eq_dir,$1)/job.yaml
	cd $$(call place_eq_dir,$1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' eqcheck.log; exit $$$$status
	touch $$@

.PHONY: equiv-place-$1
equiv-place-$1: $(call place_dir,$1)/eqcheck.pass

# One XNOR2 of the checked copy becomes an XOR2. The target passes only when
# the check refuses that netlist (exit 1), because no answer proves nothing.
.PHONY: equiv-place-fault-$1
equiv-place-fault-$1: $(call place_dir,$1)/eqcheck.pass
	rm -rf $$(call place_eq_dir,$1)_fault
	mkdir -p $$(call place_eq_dir,$1)_fault
	cp -r $$(call place_eq_dir,$1)/in $$(call place_eq_dir,$1)/job.yaml $$(call place_eq_dir,$1)_fault/
	awk '!done && /^ XNOR2x[0-9p]+_ASAP7_75t_[A-Z]+ / { sub(/XNOR2/, "XOR2"); print "changed", $$$$2 > "/dev/stderr"; done = 1 } { print }' \
	    $$(call place_eq_dir,$1)/in/netlist.v > $$(call place_eq_dir,$1)_fault/in/netlist.v
	cd $$(call place_eq_dir,$1)_fault && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; grep -h 'Verdict' eqcheck.log; [ $$$$status -eq 1 ]
endef

$(foreach level,ebro_lane ebro_chase,$(eval $(call eqcheck_place_level,$(level))))

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

.PHONY: synth equiv ci-synth clean-synth
synth: synth-ebro_lane synth-ebro_chase synth-ebro_fec
equiv: equiv-ebro_lane equiv-ebro_chase
ci-synth: synth equiv-ebro_lane

clean-synth:
	rm -rf $(SYNTH_DIR)
