# Tynset-EC tool commands

SYNTH := gatesyn
PNR := laypnr
OPENROAD := openroad
SIM := poppy
EQCHECK := eqcheck

PNR_RUN = $(PNR) -exit -no_splash
EQ_WALL_S := 1800

# synthesis
$(NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) constraints/tynset_common.tcl tools/synth.tcl
	@echo "synthesis: $(DESIGN_TOP) into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(DESIGN_TOP) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	STDCELL_LIB=$(STDCELL_LIB_SLOW) PAD_LIB=$(PAD_LIB_SLOW) SRAM_LIBS="$(SRAM_LIBS_SLOW)" \
	TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) PAD_LEF=$(PAD_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@if grep -E "SDC-002" $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint could not be applied"; rm -f $@; exit 1; fi
	@if grep -E "SEQ-012" $(SYNTH_DIR)/synth.log; then echo "synthesis: a clock gating exception names no register"; rm -f $@; exit 1; fi

# constraint check, one session per mode
define check_mode
	@mkdir -p $(dir $@)
	@echo "constraints: $(2) mode on $(1)"
	@CHECK_LIBS="$(LIBS_SLOW)" CHECK_LEFS="$(LEFS)" CHECK_DESIGN=$(1) DESIGN_TOP=$(DESIGN_TOP) \
	CHECK_SDC=constraints/tynset_$(2).sdc \
	$(PNR_RUN) scripts/check_constraints.tcl > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
	@touch $@
endef

$(CHECK_DIR)/synth_%.ok: $(NETLIST) $(SDC_FILES) constraints/tynset_common.tcl scripts/check_constraints.tcl
	$(call check_mode,$(NETLIST),$*)

$(CHECK_DIR)/placed_%.ok: $(PLACED_DEF) $(SDC_FILES) constraints/tynset_common.tcl scripts/check_constraints.tcl
	$(call check_mode,$(PLACED_DEF),$*)

# equivalence: reference without the scan outputs
$(EQ_DIR)/in/ref.v: $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) \
	  $(foreach dir,$(RTL_INCLUDES),-I $(dir)) --all-boxes --remove-port scan_out -o $@ $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# equivalence: the flow's last netlist, scan outputs taken off a copy
$(EQ_DIR)/in/net.v: $(EQ_LAYOUT) tools/eqcheck_netlist.tcl
	@mkdir -p $(EQ_DIR)/in
	@EQ_LEFS="$(LEFS)" EQ_LIBS="$(LIBS_SLOW)" EQ_LAYOUT=$(EQ_LAYOUT) EQ_NETLIST=$@ DESIGN_TOP=$(DESIGN_TOP) \
	$(PNR_RUN) tools/eqcheck_netlist.tcl > $(EQ_DIR)/net.log 2>&1 || { tail -20 $(EQ_DIR)/net.log; exit 1; }

# equivalence: the job, with pad models in place of the pads' Liberty, so that held inputs reach the core
$(EQ_DIR)/job.yaml: tools/eqcheck.yaml.in tools/eqcheck_pads.v $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/net.v $(NETLIST)
	@rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/in/hints
	@cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	@cp tools/eqcheck_pads.v $(EQ_DIR)/in/pads.v
	@sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW))|' \
	    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL_S)|' $< > $@

# equivalence: run in the real folder, since the checker refuses paths through a link
$(EQ_DIR)/pass: $(EQ_DIR)/job.yaml
	@echo "equivalence: $(EQ_LAYOUT) against the RTL"
	cd $(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "equivalence: exit $$status"; test $$status -eq 0
	@touch $@

# project checks
# scripts/four_state.sh puts its file list and plusargs after this command.
FOUR_STATE_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --top four_state_tb -f
# scripts/reset_clear.sh puts its file list after this command.
RESET_CLEAR_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --top reset_clear_tb -f
