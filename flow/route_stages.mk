# Clock tree, routing, finishing and hand-off views

PYTHON ?= python3
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
LAYOUT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
              $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
CORNER_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/tynset_chip_$(corner).lib)
DESIGN_VIEWS := $(VIEW_DIR)/tynset_chip.lef
ROUTE_SDC_FILES := $(SDC_FILES) constraints/tynset_common.tcl

.PHONY: cts route finish gds views layout-final

cts: $(LAYOUT_DIR)/8_cts.odb
route: $(LAYOUT_DIR)/9_route.odb
finish: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
views: $(DESIGN_VIEWS) $(CORNER_VIEWS)
layout-final: gds views

$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/7_place.odb flow/cts.tcl $(ROUTE_SDC_FILES) $(LAYOUT_SETTINGS)
	$(call layout_stage,cts,CTS_THREADS=4)

$(LAYOUT_DIR)/9_route.odb: $(LAYOUT_DIR)/8_cts.odb flow/route.tcl $(ROUTE_SDC_FILES) $(LAYOUT_SETTINGS)
	$(call layout_stage,route,ROUTE_THREADS=8)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/9_route.odb flow/finish.tcl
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
