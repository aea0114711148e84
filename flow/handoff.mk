# hand-off views of the routed block
# A view is the shift mode, or the functional mode at one grade, since only the functional
# SDC depends on the grade. Each view has an SDC and a timing model at each corner.
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow fast

# grades of each level and the functional SDC of each
ifeq ($(DESIGN),espalier_shp_radius3)
VIEW_GRADES := 118mhz
view_source_func_118mhz := constraints/func_radius3.sdc
else
VIEW_GRADES := 118mhz 148p5mhz
view_source_func_118mhz := constraints/func.sdc
view_source_func_148p5mhz := constraints/func_1080p120.sdc
endif
FUNC_VIEWS := $(addprefix func_,$(VIEW_GRADES))
VIEW_NAMES := $(FUNC_VIEWS) shift
view_source_shift := constraints/shift.sdc
view_mode = $(firstword $(subst _, ,$(1)))
HANDOFF_COMMON := flow/handoff_setup.tcl
export VIEWS_DIR

# the SDC check of a grade compares with the sign-off run of that grade's level on the same
# layout, so handoff follows signoff
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
GRADE_SIGNOFF_REPORT ?= $(GRADE_SIGNOFF_OUT)/report.json
grade_report_118mhz = $(SIGNOFF_REPORT)
grade_report_148p5mhz = $(GRADE_SIGNOFF_REPORT)

# Where a level has two grades, the functional models of both are written and compared
# table by table. They are equal, so the pair of one grade is handed over for both, under
# the name of the mode. A level of one grade hands over that grade's pair, with nothing to
# compare it with.
SHARED_MODEL_GRADE := $(lastword $(VIEW_GRADES))
MODEL_COMPARE := $(if $(word 2,$(VIEW_GRADES)),$(VIEWS_DIR)/liberty_compare.txt)

view_spef = $(VIEWS_DIR)/$(DESIGN)_$(1).spef
view_sdc = $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc
view_lib = $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib
sdc_check_file = $(VIEWS_DIR)/sdc_check_$(1)_$(2).tsv
each_corner = $(foreach corner,$(VIEW_CORNERS),$(call $(1),$(2),$(corner)))
each_view = $(foreach view,$(VIEW_NAMES),$(call each_corner,$(1),$(view)))

# parasitics also at the typical corner, for the clock insertion that the integration notes give
HANDOFF_SPEFS := $(foreach corner,slow typ fast,$(call view_spef,$(corner)))
HANDOFF_SDCS := $(call each_view,view_sdc)
VIEW_LIBS := $(call each_view,view_lib)
HANDOFF_LIBS := $(call each_corner,view_lib,func) $(call each_corner,view_lib,shift)
HANDOFF_LEF := $(VIEWS_DIR)/$(DESIGN).lef
HANDOFF_VIEWS := $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_LEF)
HANDOFF_CHECKS := $(foreach grade,$(VIEW_GRADES),$(VIEWS_DIR)/sdc_check_$(grade).txt) \
  $(VIEWS_DIR)/liberty_check.txt $(MODEL_COMPARE) $(VIEWS_DIR)/lef_check.txt
VIEW_CHECKS := $(VIEWS_DIR)/view_checks.txt
comma := ,
VIEW_CHECK_NAMES := SDC of each grade ($(VIEW_GRADES)), Liberty,$(if $(MODEL_COMPARE), Liberty compare$(comma)) LEF

.PHONY: views view-checks view-check-faults

# Parasitics at each corner. The router's own extraction came out up to 0.09 ns of slack
# away from sign-off's, so they are extracted the way sign-off extracts them.
$(LAYOUT_STAMPS)/handoff_spef.sha: $(FINAL_DEF) flow/handoff_spef.tcl $(HANDOFF_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(LAYOUT_STAMPS)/handoff_spef.sha
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_LOGS)
	VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads 4 flow/handoff_spef.tcl > $(LAYOUT_LOGS)/handoff_spef_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/handoff_spef_$*.log; exit 1; }

# SDC, its check and the timing model of one view at one corner
define handoff_view
$(LAYOUT_STAMPS)/handoff_$(1)_$(2).sha: $(LAYOUT_DIR)/final.odb $(FINAL_NETLIST) $(call view_spef,$(2)) $(SDC_FILES) \
  flow/handoff_sdc.tcl flow/sdc_check.tcl flow/views.tcl flow/liberty_check.tcl $(HANDOFF_COMMON) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^))

$(call view_sdc,$(1),$(2)): $(LAYOUT_STAMPS)/handoff_$(1)_$(2).sha
	$(call view_env,$(1),$(2)) $$(PNR) flow/handoff_sdc.tcl > $(LAYOUT_LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }

$(call sdc_check_file,$(1),$(2)): $(call view_sdc,$(1),$(2))
	$(call view_env,$(1),$(2)) $$(PNR) flow/sdc_check.tcl > $(LAYOUT_LOGS)/sdc_check_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/sdc_check_$(1)_$(2).log; exit 1; }

$(call view_lib,$(1),$(2)): $(call view_sdc,$(1),$(2))
	$(call view_env,$(1),$(2)) $$(PNR) flow/views.tcl > $(LAYOUT_LOGS)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/views_$(1)_$(2).log; exit 1; }
endef
view_env = VIEW_NAME=$(1) VIEW_MODE=$(call view_mode,$(1)) VIEW_SDC=$(view_source_$(1)) VIEW_CORNER=$(2)
$(foreach view,$(VIEW_NAMES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view,$(view),$(corner)))))

# the functional model handed over for every grade of the level
define shared_model
$(call view_lib,func,$(1)): $(call view_lib,func_$(SHARED_MODEL_GRADE),$(1)) $(MODEL_COMPARE)
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call shared_model,$(corner))))

# abstract of the block
$(LAYOUT_STAMPS)/abstract.sha: $(LAYOUT_DIR)/final.odb flow/abstract.tcl flow/open_straps.py $(HANDOFF_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(HANDOFF_LEF): $(LAYOUT_STAMPS)/abstract.sha
	@mkdir -p $(VIEWS_DIR)
	$(PNR) flow/abstract.tcl > $(LAYOUT_LOGS)/abstract.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/abstract.log; exit 1; }

views: $(HANDOFF_VIEWS)

# checks of the views
# each grade's functional SDCs and the shift SDCs against the sign-off run of that grade's level
define grade_sdc_check
$(VIEWS_DIR)/sdc_check_$(1).txt: $(call each_corner,sdc_check_file,func_$(1)) $(call each_corner,sdc_check_file,shift) \
  flow/sdc_figures.py $(grade_report_$(1))
	python3 flow/sdc_figures.py $(grade_report_$(1)) $$(filter %.tsv,$$^) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_sdc_check,$(grade))))

# scan_out is held low by its gate while scan_en is low, so the functional models time none of it
$(VIEWS_DIR)/%.arcs: $(VIEWS_DIR)/%.lib flow/liberty_check.tcl
	MODEL=$< UNTIMED_OUTPUTS='$(if $(findstring _func_,$*),scan_out*)' $(PNR) flow/liberty_check.tcl \
	  > $(LAYOUT_LOGS)/liberty_check_$(*:$(DESIGN)_%=%).log 2>&1 \
	  || { tail -5 $(LAYOUT_LOGS)/liberty_check_$(*:$(DESIGN)_%=%).log; exit 1; }

$(VIEWS_DIR)/liberty_check.txt: $(VIEW_LIBS:.lib=.arcs) $(HANDOFF_LIBS:.lib=.arcs)
	{ cat $^; echo "LIBERTY CHECK PASS: $(words $^) models read back without a warning"; } > $@
	cat $@

$(VIEWS_DIR)/liberty_compare.txt: $(foreach view,$(FUNC_VIEWS),$(call each_corner,view_lib,$(view))) flow/liberty_compare.py
	for corner in $(VIEW_CORNERS); do \
	  python3 flow/liberty_compare.py $(foreach view,$(FUNC_VIEWS),$(VIEWS_DIR)/$(DESIGN)_$(view)_$$corner.lib) || exit 1; \
	done > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	echo "LIBERTY COMPARE PASS: the functional models of every grade are equal at every corner ($(VIEW_CORNERS))" >> $@.new
	mv $@.new $@
	cat $@

$(VIEWS_DIR)/lef_check.txt: $(HANDOFF_LEF) flow/lef_check.tcl $(FINAL_DEF)
	LEF=$< $(PNR) flow/lef_check.tcl > $@.log 2>&1 || { grep -E 'FAULT|Error' $@.log; exit 1; }
	grep -v '^read \|INFO' $@.log > $@
	cat $@

$(VIEW_CHECKS): $(HANDOFF_CHECKS)
	{ for check in $^; do echo "$$(basename $$check .txt): $$(tail -1 $$check)"; done; \
	  echo "VIEW CHECKS PASS: $(VIEW_CHECK_NAMES)"; } > $@
	cat $@

view-checks: $(VIEW_CHECKS)

# each check fails on a broken input: a sign-off figure of each grade moved by 2% of the
# period or left out, the 118mhz SDCs against a run of another level, a model pin without its
# capacitance, a functional model with one table value or one arc changed where two grades
# are compared, and an abstract with a pin moved, a layer open or its supply straps closed
# The derivative's other run is release 2.2's at the same period, so that only the slack can
# tell the two layouts apart.
ifeq ($(DESIGN),espalier_shp_radius3)
SWAPPED_REPORT ?= build/signoff/final/report.json
SWAPPED_RUN := release 2.2's 118mhz run
else
SWAPPED_REPORT ?= $(GRADE_SIGNOFF_REPORT)
SWAPPED_RUN := the 148p5mhz run
endif

view-check-faults: $(VIEW_CHECKS)
	rm -rf $(VIEWS_DIR)/broken && mkdir -p $(VIEWS_DIR)/broken
	for pair in $(foreach grade,$(VIEW_GRADES),$(grade):$(grade_report_$(grade))); do \
	  grade=$${pair%%:*}; report=$${pair#*:}; \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	    figures["setup_slack_func_slow_1p08V_125C_ns"] -= 0.02 * figures["period_clk_ns"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $$report $(VIEWS_DIR)/broken/moved_$$grade.json || exit 1; \
	  python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    del report["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $$report $(VIEWS_DIR)/broken/missing_$$grade.json || exit 1; \
	  for fault in moved missing; do \
	    if python3 flow/sdc_figures.py $(VIEWS_DIR)/broken/$${fault}_$$grade.json $(VIEWS_DIR)/sdc_check_func_$${grade}_*.tsv \
	      $(VIEWS_DIR)/sdc_check_shift_*.tsv > $(VIEWS_DIR)/broken/$${fault}_$$grade.txt 2>&1; then \
	      echo "a $$fault sign-off figure of $$grade passed the SDC check"; exit 1; fi; \
	    echo "$$fault figure at $$grade: $$(grep -E 'FAIL|missing$$' $(VIEWS_DIR)/broken/$${fault}_$$grade.txt | head -1 | tr -s ' ')"; \
	  done; \
	done
	if python3 flow/sdc_figures.py $(SWAPPED_REPORT) $(VIEWS_DIR)/sdc_check_func_118mhz_*.tsv \
	  > $(VIEWS_DIR)/broken/swapped.txt 2>&1; then echo "the 118mhz SDCs passed against $(SWAPPED_RUN)"; exit 1; fi
	echo "118mhz SDCs against $(SWAPPED_RUN): $$(grep -m1 FAIL $(VIEWS_DIR)/broken/swapped.txt | tr -s ' ')"
	awk '/pin\(/ { broken = /pin\("psel"\)/ } broken && /capacitance/ { next } { print }' \
	  $(call view_lib,shift,slow) > $(VIEWS_DIR)/broken/$(DESIGN)_shift_slow.lib
	if MODEL=$(VIEWS_DIR)/broken/$(DESIGN)_shift_slow.lib UNTIMED_OUTPUTS= $(PNR) flow/liberty_check.tcl \
	  > $(VIEWS_DIR)/broken/liberty_check.log 2>&1; then echo "a broken model passed the Liberty check"; exit 1; fi
	grep Error $(VIEWS_DIR)/broken/liberty_check.log
ifneq ($(MODEL_COMPARE),)
	awk '/cell_rise\(/ { rise = 1 } rise && !done && /values\(/ { sub(/values\("[0-9.]+/, "values(\"0.5"); done = 1 } { print }' \
	  $(call view_lib,func_$(SHARED_MODEL_GRADE),slow) > $(VIEWS_DIR)/broken/value.lib
	sed '0,/timing_type : setup_rising/ s//timing_type : hold_rising/' \
	  $(call view_lib,func_$(SHARED_MODEL_GRADE),slow) > $(VIEWS_DIR)/broken/arc.lib
	for doctored in value arc; do \
	  if python3 flow/liberty_compare.py $(call view_lib,func_118mhz,slow) $(VIEWS_DIR)/broken/$$doctored.lib \
	    > $(VIEWS_DIR)/broken/liberty_compare_$$doctored.txt 2>&1; then \
	    echo "a model with one $$doctored changed passed the Liberty comparison"; exit 1; fi; \
	  grep -v '^last digit' $(VIEWS_DIR)/broken/liberty_compare_$$doctored.txt; \
	done
endif
	sed '/PIN s_axis_tdata\[0\]/,/END s_axis_tdata\[0\]/ s/LAYER Metal3/LAYER Metal2/' $(HANDOFF_LEF) \
	  > $(VIEWS_DIR)/broken/pin_layer.lef
	awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal5/ { skip = 2 } skip { skip--; next } { print }' $(HANDOFF_LEF) \
	  > $(VIEWS_DIR)/broken/open_metal5.lef
	cp $(VIEWS_DIR)/$(DESIGN)_closed.lef $(VIEWS_DIR)/broken/closed_straps.lef
	for lef in pin_layer open_metal5 closed_straps; do \
	  if LEF=$(VIEWS_DIR)/broken/$$lef.lef $(PNR) flow/lef_check.tcl > $(VIEWS_DIR)/broken/$$lef.log 2>&1; then \
	    echo "the abstract $$lef.lef passed the LEF check"; exit 1; fi; \
	  grep FAULT $(VIEWS_DIR)/broken/$$lef.log; \
	done

# The slice step takes the core's instance path from CORE_PATH, so the copy handed over
# with a derivative sets the derivative's path before anything else.
HANDOFF_SLICES := $(if $(CORE_PATH),$(VIEWS_DIR)/slices.tcl,$(SLICE_SCRIPT))

$(VIEWS_DIR)/slices.tcl: $(SLICE_SCRIPT)
	@mkdir -p $(VIEWS_DIR)
	{ echo "# core of $(DESIGN)"; echo "set ::env(CORE_PATH) $(CORE_PATH)"; echo; cat $<; } > $@

# the hand-off folder and its checksums
$(STAMPS)/handoff.sha: $(HANDOFF_VIEWS) $(HANDOFF_SLICES) $(VIEW_CHECKS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(HANDOFF_DIR)/SHA256SUMS: $(STAMPS)/handoff.sha
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(HANDOFF_SLICES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS) $(HANDOFF_SLICES)) > SHA256SUMS

handoff: $(HANDOFF_DIR)/SHA256SUMS
