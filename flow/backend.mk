BACKEND_COMMON := flow/setup.tcl flow/backend_setup.tcl
TIMING_INPUTS := $(SDC_FILES) $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT ?= klayout
CLOCK_TREE_HOOK ?= tools/clock_tree.tcl
export CLOCK_TREE_HOOK

FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_SPEF := $(LAYOUT_DIR)/final_slow.spef
FINAL_TIMING := $(LAYOUT_DIR)/reports/final_timing.txt
CLOCK_CHECK := $(LAYOUT_DIR)/clock.passed

.PHONY: route final final-timing clock-report clock-report-fault clock-fanout-fault \
  floorplan-check-final slice-report-final slice-report-fault

# the routing stage's settings where a level departs from release 2.2's
route_settings = $(strip $(if $(filter 1,$(ROUTE_OVERFLOW_ALLOWED)),ROUTE_OVERFLOW_ALLOWED=1) \
  $(if $(filter-out 0.65,$(ROUTE_METAL2_ADJUSTMENT)),ROUTE_METAL2_ADJUSTMENT=$(ROUTE_METAL2_ADJUSTMENT)) \
  $(clock_layer_settings))
clock_layer_settings = $(if $(filter-out Metal2,$(ROUTE_CLOCK_BOTTOM)),ROUTE_CLOCK_BOTTOM=$(ROUTE_CLOCK_BOTTOM))
recovery_settings = $(strip $(if $(filter-out 1,$(POWER_RECOVERY)),POWER_RECOVERY=$(POWER_RECOVERY)) \
  $(if $(filter-out $(2),$($(1))),$(1)=$($(1))))

# one stage after global placement: its name, its script, the files it reads and the
# level's settings that it reads from the environment
define backend_stage
$(LAYOUT_STAMPS)/$(1).sha: flow/$(2).tcl $(BACKEND_COMMON) $(3) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$(strip $(4)))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_STAMPS)/$(1).sha
	@mkdir -p $(LAYOUT_LOGS)
	$$(PNR) flow/$(2).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call backend_stage,10_repair,repair,$(LAYOUT_DIR)/9_place.odb $(TIMING_INPUTS)))
$(eval $(call backend_stage,11_cts,clock_tree,$(LAYOUT_DIR)/10_repair.odb $(TIMING_INPUTS) $(CLOCK_TREE_HOOK),\
  $(call recovery_settings,CTS_RECOVERY_MARGIN,0.3)))
$(eval $(call backend_stage,12_scan_hold,scan_hold,$(LAYOUT_DIR)/11_cts.odb $(TIMING_INPUTS)))
$(eval $(call backend_stage,13_route,route,$(LAYOUT_DIR)/12_scan_hold.odb $(LAYOUT_DIR)/reports/decap_target.txt $(TIMING_INPUTS),$(route_settings)))

# parasitics of a routed stage as sign-off extracts them, by openroad from the stage's DEF
define stage_parasitics
$(LAYOUT_STAMPS)/$(1)_spef.sha: $(LAYOUT_DIR)/$(1).odb flow/extract.tcl $(LAYOUT_COMMON) $(EXTRACTION_RULES) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^))

$(LAYOUT_DIR)/$(1)_slow.spef $(LAYOUT_DIR)/$(1)_fast.spef &: $(LAYOUT_STAMPS)/$(1)_spef.sha
	EXTRACT_STAGE=$(1) $$(OPENROAD) -no_init -no_splash -exit -threads 4 flow/extract.tcl \
	  > $(LAYOUT_LOGS)/$(1)_spef.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/$(1)_spef.log; exit 1; }
endef

stage_spefs = $(LAYOUT_DIR)/$(1)_slow.spef $(LAYOUT_DIR)/$(1)_fast.spef

$(eval $(call stage_parasitics,13_route))
$(eval $(call backend_stage,14_eco,eco,$(LAYOUT_DIR)/13_route.odb $(call stage_spefs,13_route) flow/eco_round.tcl $(TIMING_INPUTS),\
  $(strip $(clock_layer_settings) $(call recovery_settings,ECO_RECOVERY_MARGIN,0.2))))
$(eval $(call stage_parasitics,14_eco))
$(eval $(call backend_stage,15_eco_shift,eco_shift,$(LAYOUT_DIR)/14_eco.odb $(call stage_spefs,14_eco) flow/eco_round.tcl $(TIMING_INPUTS),$(clock_layer_settings)))
$(eval $(call backend_stage,final,final,$(LAYOUT_DIR)/15_eco_shift.odb))
$(eval $(call stage_parasitics,final))

$(FINAL_DEF) $(FINAL_NETLIST): $(LAYOUT_DIR)/final.odb ;

# setup and hold of each mode and corner on the final parasitics, the 118 MHz grade too
$(LAYOUT_STAMPS)/final_timing.sha: $(LAYOUT_DIR)/final.odb $(call stage_spefs,final) flow/timing_report.tcl \
  flow/eco_round.tcl $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(FINAL_TIMING): $(LAYOUT_STAMPS)/final_timing.sha
	for mode in func shift; do \
	  TIMING_MODE=$$mode $(PNR) flow/timing_report.tcl > $(LAYOUT_LOGS)/final_timing_$$mode.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/final_timing_$$mode.log; exit 1; }; \
	done
	{ echo "mode   period  corner setup_wns setup_tns hold_wns  hold_tns"; \
	  cat $(LAYOUT_DIR)/reports/final_timing_func.txt $(LAYOUT_DIR)/reports/final_timing_shift.txt; } > $@
	cat $@

route: $(LAYOUT_DIR)/13_route.odb

final-timing: $(FINAL_TIMING)

final: $(FINAL_DEF) $(FINAL_GDS) $(CLOCK_CHECK) $(FINAL_TIMING)

layout: $(CLOCK_CHECK) $(FINAL_TIMING)

# layout with the kit's cell and SRAM layouts
$(LAYOUT_STAMPS)/gds.sha: $(FINAL_DEF) flow/gds.py FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(FINAL_GDS): $(LAYOUT_STAMPS)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(abspath $(FINAL_DEF)) -rd gds_file=$(abspath $@) \
	  -rd platform=$(PLATFORM_DIR) -rd kit=$(KIT_REFS) -rd sram=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }

# clk insertion delay and skew on the extracted layout
$(LAYOUT_STAMPS)/clock_check.sha: $(LAYOUT_DIR)/final.odb $(FINAL_SPEF) flow/clock_report.tcl $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(CLOCK_CHECK): $(LAYOUT_STAMPS)/clock_check.sha
	CLOCK_DB=$(LAYOUT_DIR)/final.odb CLOCK_SPEF=$(FINAL_SPEF) $(PNR) flow/clock_report.tcl \
	  > $(LAYOUT_LOGS)/clock_report.log 2>&1 || { tail -5 $(LAYOUT_LOGS)/clock_report.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/clock_report.log
	touch $@

clock-report: $(CLOCK_CHECK)

# the database before the tree must fail the clock check
clock-report-fault: $(LAYOUT_DIR)/10_repair.odb
	if CLOCK_DB=$(LAYOUT_DIR)/10_repair.odb $(PNR) flow/clock_report.tcl > $(LAYOUT_LOGS)/clock_report_fault.log 2>&1; then \
	  echo "the database without a clock tree passed the clock check"; exit 1; \
	fi
	grep FAIL $(LAYOUT_LOGS)/clock_report_fault.log

# the clock tree stage's database passes the fanout check, and a copy of it with one register
# moved onto a full leaf net of clk, which then has nine loads, must fail it
clock-fanout-fault: $(LAYOUT_DIR)/11_cts.odb
	mkdir -p $(LAYOUT_DIR)/faults
	CLOCK_DB=$(LAYOUT_DIR)/11_cts.odb $(PNR) flow/clock_fanout.tcl > $(LAYOUT_DIR)/faults/clock_fanout_start.log 2>&1 \
	  || { tail -5 $(LAYOUT_DIR)/faults/clock_fanout_start.log; exit 1; }
	CLOCK_DB=$(LAYOUT_DIR)/11_cts.odb FAULT_DB=$(LAYOUT_DIR)/faults/clock_fanout.odb $(PNR) flow/clock_fanout_fault.tcl \
	  > $(LAYOUT_DIR)/faults/clock_fanout_copy.log 2>&1 || { tail -5 $(LAYOUT_DIR)/faults/clock_fanout_copy.log; exit 1; }
	if CLOCK_DB=$(LAYOUT_DIR)/faults/clock_fanout.odb $(PNR) flow/clock_fanout.tcl > $(LAYOUT_DIR)/faults/clock_fanout.log 2>&1; then \
	  echo "a clock net with nine loads passed the fanout check"; exit 1; \
	fi
	grep -m1 'moved onto' $(LAYOUT_DIR)/faults/clock_fanout_copy.log
	grep '^FAIL' $(LAYOUT_DIR)/faults/clock_fanout.log

# floorplan and scan check, and band and displacement of every slice, on the routed design
$(LAYOUT_STAMPS)/final_floorplan_check.sha: $(FINAL_DEF) flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/final_floorplan_check.passed: $(LAYOUT_STAMPS)/final_floorplan_check.sha
	CHECK_DEF=$(FINAL_DEF) $(PNR) flow/check_floorplan.tcl > $(LAYOUT_LOGS)/final_floorplan_check.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(LAYOUT_LOGS)/final_floorplan_check.log | head -40; exit 1; }
	tail -1 $(LAYOUT_LOGS)/final_floorplan_check.log
	touch $@

$(LAYOUT_STAMPS)/final_slices.sha: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/slices.tsv flow/slice_report.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(LAYOUT_DIR)/final_slices.passed: $(LAYOUT_STAMPS)/final_slices.sha
	SLICE_DB=$(LAYOUT_DIR)/final.odb $(PNR) flow/slice_report.tcl > $(LAYOUT_LOGS)/final_slices.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/final_slices.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/final_slices.log
	touch $@

floorplan-check-final: $(LAYOUT_DIR)/final_floorplan_check.passed

slice-report-final: $(LAYOUT_DIR)/final_slices.passed

# the final DEF with one slice register moved by a site must fail the slice report
slice-report-fault: $(FINAL_DEF) $(LAYOUT_DIR)/slices.tsv
	python3 flow/move_slice.py $(LAYOUT_DIR)/slices.tsv $(FINAL_DEF) $(LAYOUT_DIR)/faults/moved_slice.def
	if SLICE_DEF=$(LAYOUT_DIR)/faults/moved_slice.def $(PNR) flow/slice_report.tcl \
	  > $(LAYOUT_DIR)/faults/moved_slice.log 2>&1; then \
	  echo "the DEF with a moved slice register passed the slice report"; exit 1; \
	fi
	grep -m1 'slices break' $(LAYOUT_DIR)/faults/moved_slice.log

# table of the spare groups from the routed database; make spare-table writes it into the
# physical plan, and spare-table-check fails when the committed table is not the layout's
SPARE_TABLE := $(LAYOUT_DIR)/reports/spare_table.rst
SPARE_TABLE_DOC := doc/spare_cells$(if $(CORE_PATH),_radius3).inc
.PHONY: spare-table spare-table-check spare-table-fault

$(LAYOUT_STAMPS)/spare_table.sha: $(LAYOUT_DIR)/final.odb flow/spare_table.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(SPARE_TABLE): $(LAYOUT_STAMPS)/spare_table.sha
	SPARE_TABLE=$@ $(PNR) flow/spare_table.tcl > $(LAYOUT_LOGS)/spare_table.log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/spare_table.log; exit 1; }
	tail -1 $(LAYOUT_LOGS)/spare_table.log

spare-table: $(SPARE_TABLE)
	cp $< $(SPARE_TABLE_DOC)

spare-table-check: $(SPARE_TABLE)
	diff $(SPARE_TABLE_DOC) $< > $(LAYOUT_LOGS)/spare_table_diff.log \
	  || { head -20 $(LAYOUT_LOGS)/spare_table_diff.log; echo "FAIL $(SPARE_TABLE_DOC) is not the table of this layout"; exit 1; }
	echo "PASS spare table: $$(grep -c '^   \* - [0-9]' $<) groups as committed" | tee $(LAYOUT_LOGS)/spare_table_check.log

# a committed table with one group moved must fail the comparison
spare-table-fault: $(SPARE_TABLE)
	mkdir -p $(LAYOUT_DIR)/faults
	awk '!done && /^   \* - [0-9]/ { print; getline; sub(/[0-9]+\.[0-9]+,/, "0.00,"); done = 1 } { print }' \
	  $(SPARE_TABLE_DOC) > $(LAYOUT_DIR)/faults/spare_table.inc
	if $(MAKE) --no-print-directory spare-table-check SPARE_TABLE_DOC=$(LAYOUT_DIR)/faults/spare_table.inc \
	  > $(LAYOUT_DIR)/faults/spare_table.log 2>&1; then \
	  echo "a moved spare group passed the spare table check"; exit 1; \
	fi
	grep -m1 "^FAIL" $(LAYOUT_DIR)/faults/spare_table.log

# sign-off of the final layout: the command, with its own folder and any extra arguments
# (SIGNOFF_ARGS=--record), and the project's own checks; SIGNOFF_ONLY narrows the command
# to some groups while working, and is empty for a sign-off
SIGNOFF_OUT ?= $(BUILD)/signoff/final
GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/final_1080p120
SIGNOFF_ARGS ?=
SIGNOFF_ONLY ?=
SIGNOFF_LOGS := $(BUILD)/own_checks
