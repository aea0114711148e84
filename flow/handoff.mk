# hand-off views of the routed block, one SDC and one timing model a mode and corner
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
HANDOFF_COMMON := flow/handoff_setup.tcl
# the SDC check compares with a sign-off run of the same layout, so handoff follows signoff
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
export VIEWS_DIR

view_spef = $(VIEWS_DIR)/$(DESIGN)_$(1).spef
view_sdc = $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc
view_lib = $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib
sdc_check_file = $(VIEWS_DIR)/sdc_check_$(1)_$(2).tsv
each_view = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call $(1),$(mode),$(corner))))

# parasitics also at the typical corner, for the clock insertion that the integration notes give
HANDOFF_SPEFS := $(foreach corner,slow typ fast,$(call view_spef,$(corner)))
HANDOFF_SDCS := $(call each_view,view_sdc)
HANDOFF_LIBS := $(call each_view,view_lib)
HANDOFF_LEF := $(VIEWS_DIR)/$(DESIGN).lef
HANDOFF_VIEWS := $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_LEF)
HANDOFF_CHECKS := $(VIEWS_DIR)/sdc_check.txt $(VIEWS_DIR)/liberty_check.txt $(VIEWS_DIR)/lef_check.txt

.PHONY: views view-checks view-check-faults

# Parasitics at each corner. The router's own extraction came out up to 0.09 ns of slack
# away from sign-off's, so they are extracted the way sign-off extracts them.
$(LAYOUT_STAMPS)/handoff_spef.sha: $(FINAL_DEF) flow/handoff_spef.tcl $(HANDOFF_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(LAYOUT_STAMPS)/handoff_spef.sha
	@mkdir -p $(VIEWS_DIR) $(LAYOUT_LOGS)
	VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads 4 flow/handoff_spef.tcl > $(LAYOUT_LOGS)/handoff_spef_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/handoff_spef_$*.log; exit 1; }

# SDC, its check and the timing model of one mode at one corner
define handoff_view
$(LAYOUT_STAMPS)/handoff_$(1)_$(2).sha: $(LAYOUT_DIR)/final.odb $(FINAL_NETLIST) $(call view_spef,$(2)) $(SDC_FILES) \
  flow/handoff_sdc.tcl flow/sdc_check.tcl flow/views.tcl flow/liberty_check.tcl $(HANDOFF_COMMON) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^))

$(call view_sdc,$(1),$(2)): $(LAYOUT_STAMPS)/handoff_$(1)_$(2).sha
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(PNR) flow/handoff_sdc.tcl > $(LAYOUT_LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }

$(VIEWS_DIR)/sdc_check_$(1)_$(2).tsv: $(call view_sdc,$(1),$(2))
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(PNR) flow/sdc_check.tcl > $(LAYOUT_LOGS)/sdc_check_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/sdc_check_$(1)_$(2).log; exit 1; }

$(call view_lib,$(1),$(2)): $(call view_sdc,$(1),$(2))
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(PNR) flow/views.tcl > $(LAYOUT_LOGS)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/views_$(1)_$(2).log; exit 1; }

# scan_out is held low by its gate while scan_en is low, so the functional models time none of it
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).arcs: $(call view_lib,$(1),$(2))
	MODEL=$$< UNTIMED_OUTPUTS='$(if $(filter func,$(1)),scan_out*)' $$(PNR) flow/liberty_check.tcl \
	  > $(LAYOUT_LOGS)/liberty_check_$(1)_$(2).log 2>&1 || { tail -5 $(LAYOUT_LOGS)/liberty_check_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

# abstract of the block
$(LAYOUT_STAMPS)/abstract.sha: $(LAYOUT_DIR)/final.odb flow/abstract.tcl flow/open_straps.py $(HANDOFF_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(HANDOFF_LEF): $(LAYOUT_STAMPS)/abstract.sha
	@mkdir -p $(VIEWS_DIR)
	$(PNR) flow/abstract.tcl > $(LAYOUT_LOGS)/abstract.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/abstract.log; exit 1; }

views: $(HANDOFF_VIEWS)

# checks of the views
$(VIEWS_DIR)/sdc_check.txt: $(call each_view,sdc_check_file) flow/sdc_figures.py $(SIGNOFF_REPORT)
	python3 flow/sdc_figures.py $(SIGNOFF_REPORT) $(filter %.tsv,$^) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(VIEWS_DIR)/liberty_check.txt: $(HANDOFF_LIBS:.lib=.arcs)
	cat $^ > $@
	cat $@

$(VIEWS_DIR)/lef_check.txt: $(HANDOFF_LEF) flow/lef_check.tcl $(FINAL_DEF)
	LEF=$< $(PNR) flow/lef_check.tcl > $@.log 2>&1 || { grep -E 'FAULT|Error' $@.log; exit 1; }
	grep -v '^read \|INFO' $@.log > $@
	cat $@

view-checks: $(HANDOFF_CHECKS)

# each check fails on a broken input: a sign-off figure moved by 2% of the period or left
# out, a model pin without its capacitance, and an abstract with a pin moved, a layer open
# or its supply straps closed
view-check-faults: $(HANDOFF_CHECKS)
	rm -rf $(VIEWS_DIR)/broken && mkdir -p $(VIEWS_DIR)/broken
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["setup_slack_func_slow_1p08V_125C_ns"] -= 0.17; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_REPORT) $(VIEWS_DIR)/broken/moved_report.json
	if python3 flow/sdc_figures.py $(VIEWS_DIR)/broken/moved_report.json $(VIEWS_DIR)/sdc_check_*.tsv; then \
	  echo "a moved sign-off figure passed the SDC check"; exit 1; fi
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["hold_slack_shift_fast_1p32V_m40C_ns"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(SIGNOFF_REPORT) $(VIEWS_DIR)/broken/missing_report.json
	if python3 flow/sdc_figures.py $(VIEWS_DIR)/broken/missing_report.json $(VIEWS_DIR)/sdc_check_*.tsv; then \
	  echo "a missing sign-off figure passed the SDC check"; exit 1; fi
	awk '/pin\(/ { broken = /pin\("psel"\)/ } broken && /capacitance/ { next } { print }' \
	  $(call view_lib,shift,slow) > $(VIEWS_DIR)/broken/$(DESIGN)_shift_slow.lib
	if MODEL=$(VIEWS_DIR)/broken/$(DESIGN)_shift_slow.lib UNTIMED_OUTPUTS= $(PNR) flow/liberty_check.tcl \
	  > $(VIEWS_DIR)/broken/liberty_check.log 2>&1; then echo "a broken model passed the Liberty check"; exit 1; fi
	grep Error $(VIEWS_DIR)/broken/liberty_check.log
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

# the hand-off folder and its checksums
$(STAMPS)/handoff.sha: $(HANDOFF_VIEWS) $(SLICE_SCRIPT) $(HANDOFF_CHECKS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(HANDOFF_DIR)/SHA256SUMS: $(STAMPS)/handoff.sha
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_VIEWS) $(SLICE_SCRIPT) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS) $(SLICE_SCRIPT)) > SHA256SUMS

handoff: $(HANDOFF_DIR)/SHA256SUMS
