# Tynset-EC

BUILD := build
DESIGN_JSON ?= design.json
THREADS ?= 4

# Give unchanged sources back the dates of the last build, so that a new
# checkout redoes only the stages whose inputs changed in content.
ifneq ($(wildcard $(BUILD)/.),)
KEEP_DATES := $(shell python3 scripts/keep_dates.py $(BUILD)/source_dates.json)
endif

# design, from the design description
design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)) if isinstance($(1), list) else $(1))')
DESIGN_TOP := $(call design,d["top"])
ifndef RTL_FILES
RTL_FILES := $(call design,d["files"])
endif
ifndef RTL_INCLUDES
RTL_INCLUDES := $(call design,d.get("inc") or [])
endif
ifeq ($(DESIGN_TOP),)
$(error $(DESIGN_JSON) gives no top module)
endif

# kit views, as the layout and sign-off read them
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
STDCELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB_SLOW := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIBS_SLOW := $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
LIBS_SLOW := $(STDCELL_LIB_SLOW) $(PAD_LIB_SLOW) $(SRAM_LIBS_SLOW)
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
PAD_LEF := $(PLATFORM)/lef/sg13g2_io.lef
BOND_LEF := $(PLATFORM)/lef/bondpad_70x70.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_KIT)/lef/$(sram).lef)
LEFS := $(TECH_LEF) $(STDCELL_LEF) $(PAD_LEF) $(BOND_LEF) $(SRAM_LEFS)

# constraints
MODES := func shift capture mbist
SDC_FILES := $(foreach mode,$(MODES),constraints/tynset_$(mode).sdc)
SYNTH_SDC := constraints/tynset_func.sdc

# results
SYNTH_DIR ?= $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
CHECK_DIR ?= $(BUILD)/checks
LAYOUT_DIR := $(BUILD)/tynset
PLACED_DEF := $(LAYOUT_DIR)/placed.def
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
EQ_DIR := $(BUILD)/equivalence
EQ_LAYOUT ?= $(PLACED_DEF)

SIGNOFF_CONFIG := signoff/tynset.toml

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth equivalence early early-synth ci-flow check signoff lock function model-check clean
.DELETE_ON_ERROR:

all: ci-flow

include tools/tools.mk
-include flow/stages.mk
-include flow/route_stages.mk
include scripts/checks.mk

synth: $(NETLIST) $(foreach mode,$(MODES),$(CHECK_DIR)/synth_$(mode).ok)

ci-flow: $(PLACED_DEF) $(foreach mode,$(MODES),$(CHECK_DIR)/placed_$(mode).ok)

equivalence: $(EQ_DIR)/pass

# constraints and taps of the placed layout against the locked limits
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the same on the synthesized netlist, before any layout
early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST)

# the reference model's hand-worked figures, and its planted error
model-check:
	@mkdir -p $(CHECK_DIR)
	python3 model/check_model.py
	! python3 model/check_model.py --plant > $(CHECK_DIR)/model-plant.log 2>&1

lock:
	signoff lock

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

check: lock function ci-flow equivalence early check-floorplan

# the whole sign-off, then the project's own checks and their planted faults
# and the hand-off package; RELEASE=1 applies the release bars and RECORD=1
# renews runs/signoff.csv
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
signoff: $(FINAL_DEF) $(FINAL_GDS) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks checks-fail check-floorplan check-floorplan-fails model-check handoff handoff-fails

clean:
	rm -rf $(SYNTH_DIR) $(CHECK_DIR) $(EQ_DIR) $(LAYOUT_DIR) $(BUILD)/signoff
