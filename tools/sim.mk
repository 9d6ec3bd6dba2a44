# ============================================================================
# sim.mk : scan shift and reset simulations of the netlists
# ============================================================================

POPPY          ?= poppy
LAYPNR         ?= laypnr
PYTHON         ?= python3
PNR_ROOT       ?= build/pnr
SIM_DIR        := build/sim
SIM_THREADS    ?= 4
SIM_TIMEOUT    ?= 900
SIM_LEVELS     := ebro_lane ebro_chase ebro_fec
SIM_PARTITIONS := ebro_lane ebro_chase
TIME_FORMAT    := %e s, %M KB

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The routed netlist is taken once the layout flow has written it. Until
# then each level's placed database is written out as Verilog here.
SIM_NETLIST_ebro_lane  ?= $(firstword $(wildcard $(PNR_ROOT)/ebro_lane/final.v) $(SIM_DIR)/ebro_lane/place.v)
SIM_NETLIST_ebro_chase ?= $(firstword $(wildcard $(PNR_ROOT)/ebro_chase/final.v) $(SIM_DIR)/ebro_chase/place.v)
SIM_NETLIST_ebro_fec   ?= $(firstword $(wildcard $(PNR_ROOT)/ebro_fec/final.v) $(SIM_DIR)/ebro_fec/place.v)

# The top's netlist holds the partitions as blocks, so their netlists go in
# with it.
sim_netlists   = $(SIM_NETLIST_$1) $(if $(filter ebro_fec,$1),$(foreach part,$(SIM_PARTITIONS),$(SIM_NETLIST_$(part))))

$(SIM_DIR)/%/place.v: $(PNR_ROOT)/%/place.odb tools/sim_netlist.tcl
	@mkdir -p $(@D)
	env PLACE_DB=$(abspath $<) NETLIST_FILE=$(abspath $@).tmp \
	    $(LAYPNR) -no_splash -exit tools/sim_netlist.tcl > $(@D)/place_netlist.log 2>&1 \
	  || { tail -20 $(@D)/place_netlist.log; rm -f $@.tmp; exit 1; }
	grep -h '^sim_netlist' $(@D)/place_netlist.log
	mv -f $@.tmp $@

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so the RVT models are copied under their names, without the
# primitives, which the RVT files already define. The empty tap, filler and
# decap modules serve a routed netlist that keeps those cells.
KIT_MODELS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MODEL_GROUPS   := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
RVT_MODELS     := $(foreach group,$(MODEL_GROUPS),$(KIT_MODELS)/asap7sc7p5t_$(group).v)
VT_MODELS      := $(foreach vt,L SL,$(foreach group,$(MODEL_GROUPS),$(SIM_DIR)/cells/$(vt)_$(group).v))
EMPTY_MODELS   := $(KIT_MODELS)/empty.v $(foreach vt,L SL,$(SIM_DIR)/cells/$(vt)_empty.v)
CELL_MODELS    := $(RVT_MODELS) $(VT_MODELS) $(EMPTY_MODELS)
MACRO_MODELS   := models/fakeregfile_128x64.sv models/fakeram_256x128.sv

# The routed netlists keep LVT and SLVT fillers, whose empty modules are
# copied from the kit's RVT ones in the same way.
$(SIM_DIR)/cells/%_empty.v: $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" $< > $@.tmp && mv -f $@.tmp $@

$(SIM_DIR)/cells/%.v: $(RVT_MODELS)
	@mkdir -p $(@D)
	vt=$(firstword $(subst _, ,$*)); group=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	test -f $(KIT_MODELS)/asap7sc7p5t_$$group.v && \
	sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    $(KIT_MODELS)/asap7sc7p5t_$$group.v > $@.tmp && mv -f $@.tmp $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Every chain is traced in the netlist for its length and polarity, then
# flushed with scan_en and test_mode high. The fault target passes the good
# netlist's chain table as the fourth argument instead.
SCAN_CHAINS_ebro_lane  := 8
SCAN_CHAINS_ebro_chase := 8
SCAN_CHAINS_ebro_fec   := 44

# $1 level, $2 folder, $3 netlists, $4 chain table folder
define scan_shift_run
	rm -rf $2 && mkdir -p $2
	$(if $4,cp $4/scan_chains.svh $4/chains.txt $2/,$(PYTHON) tb/scan_chains.py --top $1 --chains $(SCAN_CHAINS_$1) \
	    --include $2/scan_chains.svh --table $2/chains.txt $3 2>&1 | tee $2/chains.log; test $${PIPESTATUS[0]} -eq 0)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $3 tb/scan_shift_tb.sv > $2/files.f
	/usr/bin/time -o $2/usage.txt -f '$(TIME_FORMAT)' timeout $(SIM_TIMEOUT) \
	  $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $2/files.f +incdir+$2 +incdir+tb -D LEVEL_$1 --top scan_shift_tb \
	  > $2/sim.log 2>&1; echo $$? > $2/status
	@{ echo "scan shift of $1 on $(strip $3)"; echo "run time and memory: $$(tail -1 $2/usage.txt)"; \
	  cat $2/chains.txt; grep -h '^scan_shift:' $2/sim.log; } > $2/report.txt
endef

scan_shift_pass = test "$$(cat $1/status)" = 0 && test "$$(grep -c '^scan_shift: PASS$$' $1/sim.log)" = 1 \
  || { grep -v '^scan_shift: chain [0-9]* length' $1/sim.log | tail -20; echo "scan shift failed, see $1/report.txt"; exit 1; }

define scan_shift_level
.PHONY: scan-shift-$1
scan-shift-$1: $(call sim_netlists,$1) $(CELL_MODELS)
	$$(call scan_shift_run,$1,$(SIM_DIR)/$1/scan_shift,$(call sim_netlists,$1))
	@$$(call scan_shift_pass,$(SIM_DIR)/$1/scan_shift)
	@grep -h 'run time\|chains pass' $(SIM_DIR)/$1/scan_shift/report.txt
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call scan_shift_level,$(level))))

.PHONY: scan-shift
scan-shift: $(addprefix scan-shift-,$(SIM_LEVELS))

# A copy of the lane netlist with one flop taken out of its chain must be
# refused twice: by the chain trace, and by the flush against the chain
# table of the good netlist, which must reach its end and name the chain.
SCAN_FAULT_DIR := $(SIM_DIR)/faults/scan_shift

.PHONY: scan-shift-fault
scan-shift-fault: scan-shift-ebro_lane
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	$(PYTHON) tests/cases/scan_chain_cut.py $(SIM_NETLIST_ebro_lane) $(SCAN_FAULT_DIR)/netlist.v > $(SCAN_FAULT_DIR)/cut.txt
	cat $(SCAN_FAULT_DIR)/cut.txt
	! $(PYTHON) tb/scan_chains.py --top ebro_lane --chains 8 --include $(SCAN_FAULT_DIR)/trace.svh \
	    --table $(SCAN_FAULT_DIR)/trace.txt $(SCAN_FAULT_DIR)/netlist.v
	$(call scan_shift_run,ebro_lane,$(SCAN_FAULT_DIR)/run,$(SCAN_FAULT_DIR)/netlist.v,$(SIM_DIR)/ebro_lane/scan_shift)
	test "$$(cat $(SCAN_FAULT_DIR)/run/status)" != 0
	grep -q '^scan_shift: FAIL$$' $(SCAN_FAULT_DIR)/run/sim.log
	grep -h '^scan_shift: .* 7 of 8 chains pass$$' $(SCAN_FAULT_DIR)/run/sim.log
	grep -h "^scan_shift: chain $$(sed -n 's/^chain \([0-9]*\) .*/\1/p' $(SCAN_FAULT_DIR)/cut.txt) length.*FAIL$$" \
	    $(SCAN_FAULT_DIR)/run/sim.log
	@echo "scan-shift-fault: the cut chain is refused"

# ----------------------------------------------------------------------------
# Reset from an unknown start
# ----------------------------------------------------------------------------

# Every level's netlist, and the top's RTL, starts from X with its clocks
# running and its resets held for their minimum length. No control output
# may then be X or Z.
rtl_sim_files  = $(call synth_files,ebro_fec)

# $1 level, $2 folder, $3 design files, $4 more options
define reset_x_run
	rm -rf $2 && mkdir -p $2
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $3 tb/reset_x_tb.sv > $2/files.f
	/usr/bin/time -o $2/usage.txt -f '$(TIME_FORMAT)' timeout $(SIM_TIMEOUT) \
	  $(POPPY) sim -nospecify --threads $(SIM_THREADS) -f $2/files.f +incdir+tb -D LEVEL_$1 $4 --top reset_x_tb \
	  > $2/sim.log 2>&1; echo $$? > $2/status
	@{ echo "reset from X of $1 on $(if $(word 4,$3),$(words $3) source files,$(strip $3))"; echo "run time and memory: $$(tail -1 $2/usage.txt)"; \
	  grep -h '^reset_x:' $2/sim.log; } > $2/report.txt
endef

reset_x_pass = test "$$(cat $1/status)" = 0 && test "$$(grep -c '^reset_x: PASS$$' $1/sim.log)" = 1 \
  || { tail -30 $1/sim.log; echo "reset check failed, see $1/report.txt"; exit 1; }

define reset_x_level
.PHONY: reset-x-$1
reset-x-$1: $(call sim_netlists,$1) $(CELL_MODELS)
	$$(call reset_x_run,$1,$(SIM_DIR)/$1/reset_x,$(call sim_netlists,$1))
	@$$(call reset_x_pass,$(SIM_DIR)/$1/reset_x)
	@grep -h 'run time\|outputs known' $(SIM_DIR)/$1/reset_x/report.txt
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call reset_x_level,$(level))))

.PHONY: reset-x-rtl
reset-x-rtl: $(CELL_MODELS)
	$(call reset_x_run,ebro_fec,$(SIM_DIR)/rtl/reset_x,$(rtl_sim_files))
	@$(call reset_x_pass,$(SIM_DIR)/rtl/reset_x)
	@grep -h 'run time\|outputs known' $(SIM_DIR)/rtl/reset_x/report.txt

.PHONY: reset-x
reset-x: $(addprefix reset-x-,$(SIM_LEVELS)) reset-x-rtl

# A copy of the RTL whose bus ready register has lost its reset must be
# refused, with the run reaching its end and naming ahb_hreadyout.
RESET_FAULT_DIR := $(SIM_DIR)/faults/reset_x

.PHONY: reset-x-fault
reset-x-fault: reset-x-rtl
	rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	bash tests/cases/reset_x_fault.sh $(RESET_FAULT_DIR) $(rtl_sim_files)
	$(call reset_x_run,ebro_fec,$(RESET_FAULT_DIR)/run,$(addprefix $(RESET_FAULT_DIR)/,$(rtl_sim_files)))
	test "$$(cat $(RESET_FAULT_DIR)/run/status)" != 0
	grep -q '^reset_x: FAIL$$' $(RESET_FAULT_DIR)/run/sim.log
	grep -h '^reset_x: ahb_hreadyout .*FAIL$$' $(RESET_FAULT_DIR)/run/sim.log
	@echo "reset-x-fault: the register without reset is refused"

.PHONY: sim-faults
sim-faults: scan-shift-fault reset-x-fault
