# Layout stages

# Commands, normally set by tools/tools.mk
PNR ?= openroad
OPENROAD ?= openroad
PNR_RUN ?= $(PNR) -exit -no_splash

# Inputs and results, normally set by the top Makefile
BUILD ?= build
NETLIST ?= $(BUILD)/synth/tynset_chip.v
LAYOUT_DIR ?= $(BUILD)/tynset
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
FUNC_SDC ?= constraints/tynset_func.sdc
MBIST_SDC ?= constraints/tynset_mbist.sdc
LAYOUT_SDC_FILES ?= $(FUNC_SDC) $(MBIST_SDC) $(wildcard constraints/tynset_common.tcl)

LAYOUT_SETTINGS := flow/settings.tcl flow/common.tcl
LAYOUT_ENV := SYNTH_NETLIST=$(NETLIST) SDC_FUNC=$(FUNC_SDC) RESULTS_DIR=$(LAYOUT_DIR)
LAYOUT_IMAGE := $(LAYOUT_DIR)/layout.png

.PHONY: floorplan macros scan-swap power-grid global-place spare-cells scan-stitch place place-reports \
        layout-image check-floorplan check-floorplan-fails

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
macros: $(LAYOUT_DIR)/2_macros.odb
scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
power-grid: $(LAYOUT_DIR)/4_power_grid.odb
global-place: $(LAYOUT_DIR)/5_global_place.odb
spare-cells: $(LAYOUT_DIR)/5_spare_cells.odb
scan-stitch: $(LAYOUT_DIR)/6_scan_stitch.odb
place: $(PLACED_DEF)
place-reports: $(LAYOUT_DIR)/reports/7_place_func.rpt $(LAYOUT_DIR)/reports/7_place_mbist.rpt
layout-image: $(LAYOUT_IMAGE)

# Run one stage and report its time: $(1) is its script, $(2) further
# variables, $(3) the name of its log, if not the script's, and $(4) the
# tool, if not the router.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(or $(3),$(1))"
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(2) $(or $(4),$(PNR_RUN)) flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(or $(3),$(1)).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(or $(3),$(1)).log; exit 1; }; \
	grep "^tynset:" $(LAYOUT_DIR)/logs/$(or $(3),$(1)).log | grep -v "tynset: wrote" || true; \
	echo "layout: $(or $(3),$(1)) took $$(( $$(date +%s) - start )) s"
endef

# A stage that only reads the database of the stage before it: $(1) is its
# result, $(2) its script and $(3) the result before.
define chained_stage
$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(3).odb flow/$(2).tcl
	$$(call layout_stage,$(2))
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) $(LAYOUT_SDC_FILES) flow/floorplan.tcl $(LAYOUT_SETTINGS)
	$(call layout_stage,floorplan)

$(eval $(call chained_stage,2_macros,macros,1_floorplan))
$(eval $(call chained_stage,3_scan_swap,scan_swap,2_macros))
$(eval $(call chained_stage,4_power_grid,power_grid,3_scan_swap))
$(eval $(call chained_stage,5_global_place,global_place,4_power_grid))
$(eval $(call chained_stage,5_spare_cells,spare_cells,5_global_place))
$(eval $(call chained_stage,6_scan_stitch,scan_stitch,5_spare_cells))
$(eval $(call chained_stage,7_place,detail_place,6_scan_stitch))

$(PLACED_DEF): $(LAYOUT_DIR)/7_place.odb
	cp $(LAYOUT_DIR)/7_place.def $@

$(LAYOUT_DIR)/reports/7_place_%.rpt: $(LAYOUT_DIR)/7_place.odb flow/report.tcl
	$(call layout_stage,report,REPORT_MODE=$* REPORT_SDC=constraints/tynset_$*.sdc,report_$*)

# Pictures come from the DEF, in the open tool, without a display.
$(LAYOUT_IMAGE): $(PLACED_DEF) flow/layout_image.tcl
	@echo "layout: picture"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PLACED_DEF) IMAGE_FILE=$@ RESULTS_DIR=$(LAYOUT_DIR) \
	  $(OPENROAD) -exit -no_splash flow/layout_image.tcl > $(LAYOUT_DIR)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/layout_image.log; exit 1; }
	@grep "^tynset:" $(LAYOUT_DIR)/logs/layout_image.log

# Floorplan and scan targets
FLOORPLAN_CHECK = CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt RESULTS_DIR=$(LAYOUT_DIR) \
  $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@CHECK_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK) > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(LAYOUT_DIR)/logs/check_floorplan.log; exit $$status

# The same check must fail on a placed DEF with one SRAM turned by 180
# degrees, and on settings with a narrower halo.
check-floorplan-fails: $(PLACED_DEF)
	@sed -e '0,/\(RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/s//\1 S ;/' \
	  $(PLACED_DEF) > $(LAYOUT_DIR)/wrong.def
	@echo 'set macro_halo 10.0' > $(LAYOUT_DIR)/wrong_settings.tcl
	@for case in "CHECK_DEF=$(LAYOUT_DIR)/wrong.def" \
	             "CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=$(LAYOUT_DIR)/wrong_settings.tcl"; do \
	  echo "check-floorplan-fails: $$case"; \
	  if env $$case $(FLOORPLAN_CHECK) > $(LAYOUT_DIR)/logs/check_wrong.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a wrong floorplan"; exit 1; \
	  fi; \
	  grep -E "^check .*FAIL|^  " $(LAYOUT_DIR)/logs/check_wrong.log | head -4; \
	done
	@echo "check-floorplan-fails: the check failed both wrong floorplans, as it must"
