# Project checks

# The final layout is checked where it exists, else the placed one. The
# targets build nothing, so a missing layout fails its check.
CHECK_NETLIST = $(firstword $(wildcard $(LAYOUT_DIR)/views/tynset_chip.v) $(LAYOUT_DIR)/7_place.v)
CHECK_DEF = $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
CHECK_LIBS = STDCELL_LIB_SLOW=$(STDCELL_LIB_SLOW) PAD_LIB_SLOW=$(PAD_LIB_SLOW) THREADS=$(THREADS)

SCAN_SHIFT = SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt $(CHECK_LIBS) scripts/scan_shift.sh
SCAN_CAPTURE = SCAN_CAPTURE_NETLIST=$(CHECK_NETLIST) SCAN_CAPTURE_CHAINS=$(LAYOUT_DIR)/scan_chains.txt $(CHECK_LIBS) \
  scripts/scan_capture.sh
GATE_BIST = GATE_BIST_NETLIST=$(CHECK_NETLIST) $(CHECK_LIBS) scripts/gate_bist.sh
IDLE_CLOCKS = IDLE_CLOCKS_NETLIST=$(CHECK_NETLIST) $(CHECK_LIBS) scripts/idle_clocks.sh
FOUR_STATE = FOUR_STATE_SIM="$(FOUR_STATE_SIM)" FOUR_STATE_NETLIST=$(CHECK_NETLIST) $(CHECK_LIBS) scripts/four_state.sh
RESET_CLEAR = RESET_CLEAR_SIM="$(RESET_CLEAR_SIM)" STDCELL_LIB_SLOW=$(STDCELL_LIB_SLOW) PAD_LIB_SLOW=$(PAD_LIB_SLOW) \
  scripts/reset_clear.sh
IDLE_POWER = LAYOUT_DIR=$(LAYOUT_DIR) OPENROAD=$(OPENROAD) $(CHECK_LIBS) scripts/idle_power.sh
UTILIZATION = python3 scripts/utilization.py $(CHECK_DEF) $(foreach lef,$(LEFS),--lef $(lef))
CLOCK_SKEW = OPENROAD=$(OPENROAD) THREADS=$(THREADS) LAYOUT_DIR=$(LAYOUT_DIR) scripts/clock_skew.sh --def $(FINAL_DEF)
# The kit's rule decks on the pad ring, where the sign-off's DRC reads no cut
# inside a pad. The planted fault runs the TopVia2 table alone.
PAD_RING_DRC = python3 scripts/pad_ring_drc.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --threads $(THREADS)

# The supply currents are those of the last sign-off run's IR check, and are
# matched to the sign-off's own copy of the layout, which stays as it was
# solved when the layout is rebuilt.
IR_DIR ?= $(BUILD)/signoff/tynset/ir
IR_DEF ?= $(firstword $(wildcard $(BUILD)/signoff/tynset/layout/final.def) $(FINAL_DEF))
CURRENT_DENSITY = python3 scripts/current_density.py --ir $(IR_DIR) --def $(IR_DEF) $(foreach lef,$(LEFS),--lef $(lef))

.PHONY: checks checks-fail scan-shift scan-shift-fails scan-capture scan-capture-fails four-state four-state-fails \
        idle-power idle-power-fails utilization utilization-fails gate-bist gate-bist-fails \
        bist-faults bist-faults-fails idle-clocks idle-clocks-fails clock-skew clock-skew-fails \
        reset-clear reset-clear-fails current-density current-density-fails pad-ring-drc pad-ring-drc-fails

checks: scan-shift scan-capture four-state reset-clear idle-power utilization gate-bist bist-faults idle-clocks clock-skew \
        current-density decap-capacitance spare-map droop-margin pad-ring-drc

checks-fail: scan-shift-fails scan-capture-fails four-state-fails reset-clear-fails idle-power-fails utilization-fails gate-bist-fails \
             bist-faults-fails idle-clocks-fails clock-skew-fails current-density-fails decap-capacitance-fails \
             spare-map-fails droop-delay-fails droop-margin-fails pad-ring-drc-fails

scan-shift:
	@$(SCAN_SHIFT) --dir $(CHECK_DIR)/scan

scan-capture:
	@$(SCAN_CAPTURE) --dir $(CHECK_DIR)/scan_capture

four-state:
	@$(FOUR_STATE) --dir $(CHECK_DIR)/four_state

reset-clear:
	@$(RESET_CLEAR) --dir $(CHECK_DIR)/reset_clear

idle-power:
	@$(IDLE_POWER) --dir $(CHECK_DIR)/power

utilization:
	@$(UTILIZATION)

gate-bist:
	@$(GATE_BIST) --dir $(CHECK_DIR)/gate_bist

bist-faults:
	@$(GATE_BIST) --rtl --faults --dir $(CHECK_DIR)/bist_faults_rtl
	@$(GATE_BIST) --faults --dir $(CHECK_DIR)/bist_faults

idle-clocks:
	@$(IDLE_CLOCKS) --rtl --dir $(CHECK_DIR)/idle_clocks_rtl
	@$(IDLE_CLOCKS) --dir $(CHECK_DIR)/idle_clocks

clock-skew:
	@$(CLOCK_SKEW) --dir $(CHECK_DIR)/clock_skew

current-density:
	@$(CURRENT_DENSITY) --dir $(CHECK_DIR)/current_density

pad-ring-drc:
	@$(PAD_RING_DRC) --dir $(CHECK_DIR)/pad_ring_drc

# Each check must fail on its own planted fault, and on its verdict rather
# than for want of an input: $(1) is the check, $(2) its command and $(3)
# the verdict line that the fault must bring.
define must_fail
	@mkdir -p $(CHECK_DIR)
	@echo "$(1): with its planted fault"
	@$(2) --fault > $(CHECK_DIR)/$(1)-fails.log 2>&1; status=$$?; cat $(CHECK_DIR)/$(1)-fails.log; \
	  if [ $$status -eq 0 ]; then echo "$(1): the check passed its planted fault"; exit 1; fi; \
	  if ! grep -q -E '$(3)' $(CHECK_DIR)/$(1)-fails.log; then echo "$(1): the check failed, but not on its verdict"; exit 1; fi
	@echo "$(1): failed on the planted fault, as it must"
endef

scan-shift-fails:
	$(call must_fail,scan-shift,$(SCAN_SHIFT) --dir $(CHECK_DIR)/scan_fault,^scan: FAIL chain 0)

scan-capture-fails:
	$(call must_fail,scan-capture-flop,$(SCAN_CAPTURE) --fault-kind flop --dir $(CHECK_DIR)/scan_capture_flop_fault,^scan_capture: FAIL [0-9]+ mismatch(es)? on 1 flop in [0-9]+ of [0-9]+ patterns; chain 0 1$(comma) chain 1 0;)
	$(call must_fail,scan-capture-gate,$(SCAN_CAPTURE) --fault-kind gate --dir $(CHECK_DIR)/scan_capture_gate_fault,^scan_capture: FAIL [0-9]+ mismatch(es)? on [0-9]+ flops? .*; all behind gate u_core\.[^ ]*clockgate)
	$(call must_fail,scan-capture-order,$(SCAN_CAPTURE) --fault-kind order --dir $(CHECK_DIR)/scan_capture_order_fault,^scan_capture: FAIL [0-9]+ mismatch(es)? on 2 flops in [0-9]+ of [0-9]+ patterns; chain 0 0$(comma) chain 1 2;)
	$(call must_fail,scan-capture-clock,$(SCAN_CAPTURE) --fault-kind clock --dir $(CHECK_DIR)/scan_capture_clock_fault,^scan_capture: FAIL [0-9]+ mismatch(es)? on [0-9]+ flops? .*; clk_afe 0$(comma) clk_core 0$(comma) clk_ring [1-9][0-9]*$$)

four-state-fails:
	$(call must_fail,four-state,$(FOUR_STATE) --dir $(CHECK_DIR)/four_state_fault,^four_state: FAIL .* unknown)

reset-clear-fails:
	$(call must_fail,reset-clear,$(RESET_CLEAR) --dir $(CHECK_DIR)/reset_clear_fault,^reset_clear: FAIL u_core.u_side_a.u_afe_port.sym_r0 .* unknown after rst_n)

idle-power-fails:
	$(call must_fail,idle-power,$(IDLE_POWER) --dir $(CHECK_DIR)/power_fault,^power: FAIL idle .* against at most)

utilization-fails:
	$(call must_fail,utilization,$(UTILIZATION),^utilization: FAIL utilization)

gate-bist-fails:
	$(call must_fail,gate-bist,$(GATE_BIST) --dir $(CHECK_DIR)/gate_bist_fault,^gate_bist: FAIL side A reports a failing SRAM: u_coef0)

bist-faults-fails:
	$(call must_fail,bist-faults-rtl,$(GATE_BIST) --rtl --faults --dir $(CHECK_DIR)/bist_faults_rtl_fault,^gate_bist: FAIL case 0 side A u_coef0 .* gives fail bits A u_coef1$(comma) expected A u_coef0 alone)
	$(call must_fail,bist-faults,$(GATE_BIST) --faults --dir $(CHECK_DIR)/bist_faults_fault,^gate_bist: FAIL case 0 side A u_coef0 .* gives fail bits A u_coef1$(comma) expected A u_coef0 alone)

idle-clocks-fails:
	$(call must_fail,idle-clocks-rtl,$(IDLE_CLOCKS) --rtl --dir $(CHECK_DIR)/idle_clocks_rtl_fault,^idle_clocks: FAIL side A inactive in window 0$(comma) gated core clock gives [1-9])
	$(call must_fail,idle-clocks,$(IDLE_CLOCKS) --dir $(CHECK_DIR)/idle_clocks_fault,^idle_clocks: FAIL side A inactive in window 0$(comma) gated core clock gives [1-9])

clock-skew-fails:
	$(call must_fail,clock-skew,$(CLOCK_SKEW) --dir $(CHECK_DIR)/clock_skew_fault,^clock_skew: FAIL .*side A gated core skew)
	$(call must_fail,clock-skew-gate,$(CLOCK_SKEW) --gate-fault --dir $(CHECK_DIR)/clock_skew_gate_fault,^clock_skew: missed at slow register-level gate u_core.u_side_a.* offset)

pad-ring-drc-fails:
	$(call must_fail,pad-ring-drc,$(PAD_RING_DRC) --table topvia2 --dir $(CHECK_DIR)/pad_ring_drc_fault,^pad_ring_drc: FAIL [0-9]+ markers of [0-9]+ rules in the pad ring: .*TV2\.a)

current-density-fails:
	$(call must_fail,current-density,$(CURRENT_DENSITY) --dir $(CHECK_DIR)/current_density_fault,^current_density: FAIL Metal1 on V(DD|SS): .* at 1.25 times the virus draw)

# Decoupling figures
# The plan reads the per-instance power of the last sign-off run's virus
# workload, the layout that it ran on and the cell capacitance.
DECAP_CAPACITANCE = python3 scripts/decap_capacitance.py
DECAP_POWER ?= $(BUILD)/signoff/tynset/power/instances.tsv

.PHONY: decap-capacitance decap-capacitance-fails decap-plan

decap-capacitance:
	@$(DECAP_CAPACITANCE) --dir $(CHECK_DIR)/decap_capacitance

decap-capacitance-fails:
	$(call must_fail,decap-capacitance,$(DECAP_CAPACITANCE) --dir $(CHECK_DIR)/decap_capacitance_fault,^decap_capacitance: FAIL sg13g2_fill_8 gives no supply capacitance)

decap-plan:
	@mkdir -p $(CHECK_DIR)
	@RESULTS_DIR=$(LAYOUT_DIR) DECAP_POWER=$(DECAP_POWER) DECAP_PLAN=$(CHECK_DIR)/decap_plan.rpt \
	  $(PNR_RUN) scripts/decap_plan.tcl > $(CHECK_DIR)/decap_plan.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/decap_plan.log; exit 1; }
	@cat $(CHECK_DIR)/decap_plan.rpt

# Spare cells
SPARE_MIX := inv=2,nand2=2,nor2=2,nand3=1,a21oi=1,o21ai=1,xor2=1,mux2=1,flop=2,buf=1,tie=4
SPARE_CLUSTERS := lanes_a=5,lanes_b=5,ring_ports=3,side_a=11,side_b=11,middle_band=5
SPARE_MAP = python3 scripts/spare_map.py $(CHECK_DEF) $(foreach lef,$(LEFS),--lef $(lef)) \
  --mix $(SPARE_MIX) --clusters $(SPARE_CLUSTERS)

.PHONY: spare-map spare-map-fails droop-delay droop-delay-fails droop-margin droop-margin-fails

spare-map:
	@mkdir -p $(CHECK_DIR)
	@$(SPARE_MAP) --png $(CHECK_DIR)/spare_map.png

spare-map-fails:
	$(call must_fail,spare-map,$(SPARE_MAP) --png $(CHECK_DIR)/spare_map_fault.png,^spare_map: FAIL .* spare cells stand on an SRAM)

# Droop margin
# The decoupling plan in the specification estimates 59.6 mV of droop, within
# the 60 mV that the slow corner leaves for it, so the cells see the slow
# corner's 1.080 V (release 1.3: 109 mV and 1.031 V). The timing reads the
# layout and parasitics of the last sign-off run.
DROOP_SUPPLY := 1.080
SIGNOFF_DIR ?= $(BUILD)/signoff/tynset
DROOP_FACTORS := $(CHECK_DIR)/droop_delay/delay_factor.csv
DROOP_DELAY = python3 scripts/droop_delay.py --threads $(THREADS)
DROOP_MARGIN = OPENROAD=$(OPENROAD) python3 scripts/droop_margin.py --def $(SIGNOFF_DIR)/layout/final.def \
  --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
  --signoff-report $(SIGNOFF_DIR)/report.json --factors $(DROOP_FACTORS) --supply $(DROOP_SUPPLY) --threads $(THREADS)

droop-delay: $(DROOP_FACTORS)

$(DROOP_FACTORS): scripts/droop_delay.py
	@$(DROOP_DELAY) --dir $(CHECK_DIR)/droop_delay

droop-delay-fails:
	$(call must_fail,droop-delay,$(DROOP_DELAY) --dir $(CHECK_DIR)/droop_delay_fault,^droop_delay: FAIL)

droop-margin: $(DROOP_FACTORS)
	@$(DROOP_MARGIN) --dir $(CHECK_DIR)/droop_margin

droop-margin-fails: $(DROOP_FACTORS)
	$(call must_fail,droop-margin,$(DROOP_MARGIN) --dir $(CHECK_DIR)/droop_margin_fault,^droop_margin: FAIL setup slack -[0-9.]+ ns at the predicted)
