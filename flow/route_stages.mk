# Clock tree, routing, finishing and hand-off views

PYTHON ?= python3
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
LAYOUT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
              $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
CORNER_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/tynset_chip_$(corner).lib)
DESIGN_VIEWS := $(VIEW_DIR)/tynset_chip.lef
ROUTE_SDC_FILES := $(SDC_FILES) constraints/tynset_common.tcl

.PHONY: cts decap route eco finish gds views layout-final

cts: $(LAYOUT_DIR)/8_cts.odb
decap: $(LAYOUT_DIR)/8_decap.odb
route: $(LAYOUT_DIR)/9_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/reports/eco_after.rpt
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
views: $(DESIGN_VIEWS) $(CORNER_VIEWS)
layout-final: gds views

$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/7_place.odb flow/cts.tcl $(ROUTE_SDC_FILES) $(LAYOUT_SETTINGS)
	$(call layout_stage,cts,CTS_THREADS=4)

$(LAYOUT_DIR)/8_decap.odb: $(LAYOUT_DIR)/8_cts.odb flow/decap.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,decap,DECAP_THREADS=4)

$(LAYOUT_DIR)/9_route.odb: $(LAYOUT_DIR)/8_decap.odb flow/route.tcl $(ROUTE_SDC_FILES) $(LAYOUT_SETTINGS)
	$(call layout_stage,route,ROUTE_THREADS=8)

# The repair on the routed database times it with parasitics that the open
# tool extracts, before and after.
$(LAYOUT_DIR)/eco/9_route_slow.spef $(LAYOUT_DIR)/eco/9_route_fast.spef &: $(LAYOUT_DIR)/9_route.odb flow/eco_timing.tcl $(ROUTE_SDC_FILES)
	$(call layout_stage,eco_timing,ECO_LAYOUT=9_route ECO_LABEL=before ECO_THREADS=4,eco_before,$(OPENROAD) -exit -no_splash)

$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/eco/9_route_slow.spef $(LAYOUT_DIR)/eco/9_route_fast.spef flow/eco.tcl
	$(call layout_stage,eco,ECO_THREADS=8)

$(LAYOUT_DIR)/reports/eco_after.rpt: $(LAYOUT_DIR)/9_eco.odb flow/eco_timing.tcl
	$(call layout_stage,eco_timing,ECO_LAYOUT=9_eco ECO_LABEL=after ECO_THREADS=4,eco_after,$(OPENROAD) -exit -no_splash)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/reports/eco_after.rpt flow/finish.tcl
	$(call layout_stage,finish,FINISH_THREADS=4)

# The stream-out reads the DEF, since the open tools cannot read the
# router's database.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py flow/fill.py
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: gds"
	@start=$$(date +%s); \
	$(PYTHON) flow/gds.py --def $< $(foreach lef,$(LEFS),--lef $(lef)) $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) \
	  --map $(PLATFORM)/sg13g2.map --work $(LAYOUT_DIR)/gds --output $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { grep -v "^Warning" $(LAYOUT_DIR)/logs/gds.log | tail -20; rm -f $@; exit 1; }; \
	grep "^tynset:" $(LAYOUT_DIR)/logs/gds.log; \
	echo "layout: gds took $$(( $$(date +%s) - start )) s"

# Each corner's views come from a session of their own, so that no other
# corner's libraries are loaded. The open tool extracts them, because the
# router's extraction counts the pads' pin metal as wire (1.5 pF on each
# pad net) on top of the capacitance that the pads' Liberty gives.
$(VIEW_DIR)/tynset_chip_%.lib: $(LAYOUT_DIR)/final.def flow/views.tcl $(ROUTE_SDC_FILES)
	$(call layout_stage,views,VIEW_CORNER=$* VIEW_THREADS=4,views_$*,$(OPENROAD) -exit -no_splash)

$(DESIGN_VIEWS): $(LAYOUT_DIR)/final.def flow/views.tcl $(ROUTE_SDC_FILES)
	$(call layout_stage,views,VIEW_THREADS=4,views_design)

# Hand-off package
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(FINAL_GDS)=tynset_chip.gds $(VIEW_DIR)/tynset_chip.lef $(VIEW_DIR)/tynset_chip.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/tynset_chip_$(corner).lib $(VIEW_DIR)/tynset_chip_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEW_DIR)/tynset_chip_$(mode).sdc)

.PHONY: handoff handoff-fails
handoff: $(FINAL_GDS) views
	@$(PYTHON) scripts/handoff.py --out $(HANDOFF_DIR) --commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown) \
	  $(HANDOFF_VIEWS)

# The package must refuse a missing view, and a fast timing view that
# carries the slow corner's delays.
handoff-fails:
	@if $(PYTHON) scripts/handoff.py --out $(BUILD)/handoff_fault $(HANDOFF_VIEWS) $(VIEW_DIR)/tynset_chip_none.lib \
	    > $(BUILD)/handoff_fault.log 2>&1; then \
	  cat $(BUILD)/handoff_fault.log; echo "handoff-fails: a missing view passed"; exit 1; fi
	@grep "FAIL" $(BUILD)/handoff_fault.log
	@echo "handoff-fails: the package refused a missing view, as it must"
	@if $(PYTHON) scripts/handoff.py --out $(BUILD)/handoff_fault \
	    $(subst $(VIEW_DIR)/tynset_chip_fast.lib,$(VIEW_DIR)/tynset_chip_slow.lib=tynset_chip_fast.lib,$(HANDOFF_VIEWS)) \
	    > $(BUILD)/handoff_fault_corner.log 2>&1; then \
	  cat $(BUILD)/handoff_fault_corner.log; echo "handoff-fails: a fast view with slow delays passed"; exit 1; fi
	@grep "FAIL .* corner order" $(BUILD)/handoff_fault_corner.log
	@echo "handoff-fails: the package refused a fast view with the slow corner's delays, as it must"

# IR maps of the power-virus run at one scale, full scale at the 1.6% limit
# of the typical 1.2 V: the uniform grid of the first layouts before, the
# final grid after, and the drop and track use along each SRAM pin edge
IR_MAP_DIR := $(BUILD)/ir_maps
UNIFORM_DIR := $(BUILD)/tynset_uniform

.PHONY: ir-maps
ir-maps: $(FINAL_DEF)
	UNIFORM_GRID=1 $(MAKE) $(UNIFORM_DIR)/final.def LAYOUT_DIR=$(UNIFORM_DIR)
	signoff run $(SIGNOFF_CONFIG) --only power,ir -D layout=$(notdir $(UNIFORM_DIR)) --out $(IR_MAP_DIR)/before
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(IR_MAP_DIR)/after
	@for stage in before after; do \
	  $(PYTHON) scripts/ir_map.py $(IR_MAP_DIR)/$$stage/ir/VDD.voltage.csv $(IR_MAP_DIR)/ir_$${stage}_vdd.png --supply 1.2 --scale-mv 19.2 && \
	  $(PYTHON) scripts/ir_map.py $(IR_MAP_DIR)/$$stage/ir/VSS.voltage.csv $(IR_MAP_DIR)/ir_$${stage}_vss.png --supply 1.2 --scale-mv 19.2 --ground \
	  || exit 1; done
	$(PYTHON) scripts/ir_strips.py $(FINAL_DEF) before=$(IR_MAP_DIR)/before/ir/VDD.voltage.csv \
	  after=$(IR_MAP_DIR)/after/ir/VDD.voltage.csv --usage $(FINAL_DEF)
	$(PYTHON) scripts/ir_strips.py $(FINAL_DEF) before=$(IR_MAP_DIR)/before/ir/VSS.voltage.csv \
	  after=$(IR_MAP_DIR)/after/ir/VSS.voltage.csv --ground
