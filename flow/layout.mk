LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps
LAYOUT_LOGS := $(LAYOUT_DIR)/logs
LAYOUT_COMMON := flow/setup.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
export PLATFORM_DIR SDC

CI_FLOW_DEF := $(LAYOUT_DIR)/9_place.def
CI_FLOW_NETLIST := $(LAYOUT_DIR)/9_place.v
CI_FLOW_CHECKS := $(LAYOUT_DIR)/floorplan_check.passed $(LAYOUT_DIR)/slices.passed
SLICE_SCRIPT := flow/slices.tcl
PLACE_PICTURE := $(LAYOUT_DIR)/place.png

.PHONY: floorplan place place-picture place-congestion slice-report floorplan-check-faults

# one stage: its name, its script, the files it reads besides the common ones, and the
# level's settings that it reads from the environment
define layout_stage
$(LAYOUT_STAMPS)/$(1).sha: flow/$(2).tcl $(LAYOUT_COMMON) $(3) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$(strip $(4)))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1).sha
	@mkdir -p $(LAYOUT_LOGS)
	$$(PNR) flow/$(2).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_scan_swap,scan_swap,$(LAYOUT_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_macros,macros,$(LAYOUT_DIR)/2_scan_swap.odb))
$(eval $(call layout_stage,4_pins,pins,$(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_power_grid,power_grid,$(LAYOUT_DIR)/4_pins.odb,$(if $(GRID_RAIL_VIA_GAP),GRID_RAIL_VIA_GAP=$(GRID_RAIL_VIA_GAP))))
$(eval $(call layout_stage,6_slices,slices,$(LAYOUT_DIR)/5_power_grid.odb))
$(eval $(call layout_stage,7_place_first,place_first,$(LAYOUT_DIR)/6_slices.odb))
$(eval $(call layout_stage,8_scan_stitch,scan_stitch,$(LAYOUT_DIR)/7_place_first.odb))
$(eval $(call layout_stage,9_place,place,$(LAYOUT_DIR)/8_scan_stitch.odb flow/spares.tcl $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl))

$(LAYOUT_DIR)/reports/decap_target.txt: $(LAYOUT_DIR)/5_power_grid.odb ;
$(LAYOUT_DIR)/6_slices.def $(LAYOUT_DIR)/slices.tsv: $(LAYOUT_DIR)/6_slices.odb ;
$(LAYOUT_DIR)/9_place.def $(LAYOUT_DIR)/9_place.v: $(LAYOUT_DIR)/9_place.odb ;
$(LAYOUT_DIR)/scan_chains.tsv: $(LAYOUT_DIR)/8_scan_stitch.odb ;

floorplan: $(LAYOUT_DIR)/6_slices.odb

place: $(CI_FLOW_DEF) $(CI_FLOW_CHECKS) $(PLACE_PICTURE)

# checks on the placed design
$(LAYOUT_STAMPS)/floorplan_check.sha: $(CI_FLOW_DEF) flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/floorplan_check.passed: $(LAYOUT_STAMPS)/floorplan_check.sha
	CHECK_DEF=$(CI_FLOW_DEF) $(PNR) flow/check_floorplan.tcl > $(LAYOUT_LOGS)/floorplan_check.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(LAYOUT_LOGS)/floorplan_check.log | head -40; exit 1; }
	touch $@

$(LAYOUT_STAMPS)/slices_check.sha: $(LAYOUT_DIR)/9_place.odb $(LAYOUT_DIR)/slices.tsv flow/slice_report.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/slices.passed: $(LAYOUT_STAMPS)/slices_check.sha
	SLICE_DB=$(LAYOUT_DIR)/9_place.odb $(PNR) flow/slice_report.tcl > $(LAYOUT_LOGS)/slices.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/slices.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/slices.log
	touch $@

# band and displacement of every slice in any later database: make slice-report SLICE_DB=...
SLICE_DB ?= $(LAYOUT_DIR)/9_place.odb
slice-report: $(LAYOUT_DIR)/slices.tsv
	SLICE_DB=$(SLICE_DB) $(PNR) flow/slice_report.tcl > $(LAYOUT_LOGS)/slice_report.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/slice_report.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/slice_report.log

# every broken copy of the placed DEF, or of another (FAULT_DEF=...), must fail the floorplan check
FAULT_DEF ?= $(CI_FLOW_DEF)
floorplan-check-faults: $(FAULT_DEF)
	python3 flow/break_def.py $(FAULT_DEF) $(LAYOUT_DIR)/faults > $(LAYOUT_DIR)/faults.list
	for broken in $$(cat $(LAYOUT_DIR)/faults.list); do \
	  if CHECK_DEF=$$broken $(PNR) flow/check_floorplan.tcl > $$broken.log 2>&1; then \
	    echo "$$broken passed the floorplan check"; exit 1; \
	  fi; \
	  echo "$$(basename $$broken .def): $$(grep -m1 FAIL $$broken.log)"; \
	done

$(LAYOUT_STAMPS)/picture.sha: $(CI_FLOW_DEF) flow/picture.tcl FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(PLACE_PICTURE): $(LAYOUT_STAMPS)/picture.sha
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CI_FLOW_DEF) PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	test -s $@

place-picture: $(PLACE_PICTURE)

# global route of the placed design, with the routing stage's layers and capacity cuts:
# the router's usage and overflow by layer, and a congestion map drawn by openroad, whose
# own global route fills the map, with the window stack's share of it
CONGESTION_PICTURE := $(LAYOUT_DIR)/place_congestion.png

$(LAYOUT_DIR)/reports/place_congestion.txt: $(LAYOUT_DIR)/9_place.odb flow/congestion.tcl $(LAYOUT_COMMON)
	$(PNR) flow/congestion.tcl > $(LAYOUT_LOGS)/place_congestion.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/place_congestion.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/place_congestion.log

$(CONGESTION_PICTURE): $(CI_FLOW_DEF) $(LAYOUT_DIR)/slices.tsv flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(CI_FLOW_DEF) PICTURE=$@ SLICES=$(LAYOUT_DIR)/slices.tsv \
	  $(OPENROAD) -no_splash -exit flow/congestion_picture.tcl > $(LAYOUT_LOGS)/place_congestion_picture.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/place_congestion_picture.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/place_congestion_picture.log
	test -s $@

place-congestion: $(LAYOUT_DIR)/reports/place_congestion.txt $(CONGESTION_PICTURE)

# the README's picture of the routed layout: make layout-picture, then copy it to doc/layout.png
LAYOUT_PICTURE := $(LAYOUT_DIR)/layout.png
.PHONY: layout-picture

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=720 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_LOGS)/layout_picture.log 2>&1
	test -s $@

layout-picture: $(LAYOUT_PICTURE)
