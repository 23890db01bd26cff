# Project checks

# The final layout is checked where it exists, else the placed one. The
# targets build nothing, so a missing layout fails its check.
CHECK_NETLIST = $(firstword $(wildcard $(LAYOUT_DIR)/views/tynset_chip.v) $(LAYOUT_DIR)/7_place.v)
CHECK_DEF = $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))
CHECK_LIBS = STDCELL_LIB_SLOW=$(STDCELL_LIB_SLOW) PAD_LIB_SLOW=$(PAD_LIB_SLOW) THREADS=$(THREADS)

SCAN_SHIFT = SCAN_NETLIST=$(CHECK_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt $(CHECK_LIBS) scripts/scan_shift.sh
GATE_BIST = GATE_BIST_NETLIST=$(CHECK_NETLIST) $(CHECK_LIBS) scripts/gate_bist.sh
FOUR_STATE = FOUR_STATE_SIM="$(FOUR_STATE_SIM)" scripts/four_state.sh
IDLE_POWER = LAYOUT_DIR=$(LAYOUT_DIR) OPENROAD=$(OPENROAD) $(CHECK_LIBS) scripts/idle_power.sh
UTILIZATION = python3 scripts/utilization.py $(CHECK_DEF) $(foreach lef,$(LEFS),--lef $(lef))

.PHONY: checks checks-fail scan-shift scan-shift-fails four-state four-state-fails \
        idle-power idle-power-fails utilization utilization-fails gate-bist gate-bist-fails

checks: scan-shift four-state idle-power utilization gate-bist

checks-fail: scan-shift-fails four-state-fails idle-power-fails utilization-fails gate-bist-fails

scan-shift:
	@$(SCAN_SHIFT) --dir $(CHECK_DIR)/scan

four-state:
	@$(FOUR_STATE) --dir $(CHECK_DIR)/four_state

idle-power:
	@$(IDLE_POWER) --dir $(CHECK_DIR)/power

utilization:
	@$(UTILIZATION)

gate-bist:
	@$(GATE_BIST) --dir $(CHECK_DIR)/gate_bist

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

four-state-fails:
	$(call must_fail,four-state,$(FOUR_STATE) --dir $(CHECK_DIR)/four_state_fault,^four_state: FAIL .* unknown)

idle-power-fails:
	$(call must_fail,idle-power,$(IDLE_POWER) --dir $(CHECK_DIR)/power_fault,^power: FAIL idle .* against at most)

utilization-fails:
	$(call must_fail,utilization,$(UTILIZATION),^utilization: FAIL utilization)

gate-bist-fails:
	$(call must_fail,gate-bist,$(GATE_BIST) --dir $(CHECK_DIR)/gate_bist_fault,^gate_bist: FAIL side A reports a failing SRAM: u_coef0)
