# release 1.1: pass-through mode as an ECO on the routed database of release 1.0
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_JSON := eco/espalier_shp_eco1.json
ECO_CONFIG := signoff/espalier_shp_eco1.toml
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch eco/model.patch)
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) tests/gen_cases.py

.PHONY: eco-source function-eco1

# the locked tree copied and patched; the copy is rebuilt whenever a source or a patch changes
$(ECO_STAMPS)/source.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/gen_cases.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

eco-source: $(ECO_SRC)/applied

function-eco1: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function_eco1

# the ECO on the routed database of release 1.0
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_START_DB := $(LAYOUT_DIR)/final.odb
ECO_START_CHAINS := $(LAYOUT_DIR)/scan_chains.tsv
ECO_COMMON := flow/setup.tcl flow/eco1_setup.tcl
ECO_TIMING := $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
ECO_ENV := ECO_START_DB=$(ECO_START_DB) ECO_START_CHAINS=$(ECO_START_CHAINS) ECO_LAYOUT_DIR=$(ECO_LAYOUT)
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v
ECO_FINAL_SPEF := $(ECO_LAYOUT)/final.spef
ECO_CHAINS := $(ECO_LAYOUT)/scan_chains.tsv

.PHONY: eco1 eco1-layout

# one stage: its name, its script, the files it reads and the variables it is run with
define eco_stage
$(ECO_STAMPS)/$(1).sha: flow/$(2).tcl $(ECO_COMMON) $(3) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$(4))

$(ECO_LAYOUT)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $(4) $$(PNR) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# parasitics of a stage as sign-off extracts them, by openroad from the stage's DEF
define eco_parasitics
$(ECO_STAMPS)/$(1)_spef.sha: $(ECO_LAYOUT)/$(1).odb flow/eco1_extract.tcl $(ECO_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^) $(ECO_LAYOUT)/$(1).def)

$(ECO_LAYOUT)/$(1)_slow.spef $(ECO_LAYOUT)/$(1)_fast.spef &: $(ECO_STAMPS)/$(1)_spef.sha
	$(ECO_ENV) ECO_STAGE=$(1) $$(OPENROAD) -no_init -no_splash -exit -threads 4 flow/eco1_extract.tcl \
	  > $(ECO_LOGS)/$(1)_spef.log 2>&1 || { tail -20 $(ECO_LOGS)/$(1)_spef.log; exit 1; }
endef

eco_spefs = $(ECO_LAYOUT)/$(1)_slow.spef $(ECO_LAYOUT)/$(1)_fast.spef

$(eval $(call eco_stage,1_insert,eco1_insert,$(ECO_START_DB) $(ECO_START_CHAINS)))
$(eval $(call eco_stage,2_route,eco1_route,$(ECO_LAYOUT)/1_insert.odb))
$(eval $(call eco_parasitics,2_route))
$(eval $(call eco_stage,3_repair_func,eco1_repair,$(ECO_LAYOUT)/2_route.odb $(call eco_spefs,2_route) $(ECO_TIMING),ECO_MODE=func ECO_STAGE=2_route ECO_NEXT_STAGE=3_repair_func))
$(eval $(call eco_parasitics,3_repair_func))
$(eval $(call eco_stage,4_repair_shift,eco1_repair,$(ECO_LAYOUT)/3_repair_func.odb $(call eco_spefs,3_repair_func) $(ECO_TIMING),ECO_MODE=shift ECO_STAGE=3_repair_func ECO_NEXT_STAGE=4_repair_shift))
$(eval $(call eco_stage,final,eco1_final,$(ECO_LAYOUT)/4_repair_shift.odb $(PLATFORM_DIR)/rcx_patterns.rules))

$(ECO_LAYOUT)/1_insert.def $(ECO_CHAINS): $(ECO_LAYOUT)/1_insert.odb ;
$(ECO_LAYOUT)/2_route.def: $(ECO_LAYOUT)/2_route.odb ;
$(ECO_LAYOUT)/3_repair_func.def: $(ECO_LAYOUT)/3_repair_func.odb ;
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_LAYOUT)/final.odb ;

$(ECO_STAMPS)/gds.sha: $(ECO_FINAL_DEF) flow/gds.py FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_FINAL_GDS): $(ECO_STAMPS)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(abspath $(ECO_FINAL_DEF)) -rd gds_file=$(abspath $@) \
	  -rd platform=$(PLATFORM_DIR) -rd kit=$(KIT_REFS) -rd sram=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

eco1-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# the project's own checks on the ECO's final layout
ECO_CHECK_ENV := LAYOUT_DIR=$(ECO_LAYOUT)

.PHONY: clock-report-eco1 slice-report-eco1 floorplan-check-eco1 eco1-checks

$(ECO_STAMPS)/clock_check.sha: $(ECO_LAYOUT)/final.odb $(ECO_FINAL_SPEF) flow/clock_report.tcl $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/clock.passed: $(ECO_STAMPS)/clock_check.sha
	$(ECO_CHECK_ENV) CLOCK_DB=$(ECO_LAYOUT)/final.odb CLOCK_SPEF=$(ECO_FINAL_SPEF) $(PNR) flow/clock_report.tcl \
	  > $(ECO_LOGS)/clock_report.log 2>&1 || { tail -5 $(ECO_LOGS)/clock_report.log; exit 1; }
	tail -1 $(ECO_LOGS)/clock_report.log
	touch $@

clock-report-eco1: $(ECO_LAYOUT)/clock.passed

# the slices as release 1.0 placed them, which no register may have left
$(ECO_LAYOUT)/slices.tsv: $(LAYOUT_DIR)/slices.tsv
	cp $< $@

$(ECO_STAMPS)/slices.sha: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/slices.tsv flow/slice_report.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/slices.passed: $(ECO_STAMPS)/slices.sha
	$(ECO_CHECK_ENV) SLICE_DB=$(ECO_LAYOUT)/final.odb $(PNR) flow/slice_report.tcl > $(ECO_LOGS)/slices.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/slices.log; exit 1; }
	tail -1 $(ECO_LOGS)/slices.log
	touch $@

slice-report-eco1: $(ECO_LAYOUT)/slices.passed

# the floorplan record of release 1.0, whose outline and rows the ECO keeps
$(ECO_LAYOUT)/reports/floorplan.txt: $(LAYOUT_DIR)/1_floorplan.odb
	mkdir -p $(dir $@) && cp $(LAYOUT_DIR)/reports/floorplan.txt $@

$(ECO_STAMPS)/floorplan_check.sha: $(ECO_FINAL_DEF) $(ECO_LAYOUT)/reports/floorplan.txt flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/floorplan_check.passed: $(ECO_STAMPS)/floorplan_check.sha
	$(ECO_CHECK_ENV) CHECK_DEF=$(ECO_FINAL_DEF) $(PNR) flow/check_floorplan.tcl > $(ECO_LOGS)/floorplan_check.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(ECO_LOGS)/floorplan_check.log | head -40; exit 1; }
	tail -1 $(ECO_LOGS)/floorplan_check.log
	touch $@

floorplan-check-eco1: $(ECO_LAYOUT)/floorplan_check.passed

eco1-checks: scan-shift-eco1 xcheck-eco1 xcheck-netlist-eco1 clock-report-eco1 slice-report-eco1 floorplan-check-eco1 eco1-equivalence

# the README's picture of the ECO's routed layout: make layout-picture-eco1, then copy it to doc/layout.png
ECO_PICTURE := $(ECO_LAYOUT)/layout.png
.PHONY: layout-picture-eco1

$(ECO_PICTURE): $(ECO_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=720 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/layout_picture.log 2>&1
	test -s $@

layout-picture-eco1: $(ECO_PICTURE)
