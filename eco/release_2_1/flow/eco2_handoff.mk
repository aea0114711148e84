# hand-off views of release 2.1, written by the rules of release 2.0 from the ECO's database
ECO_FINAL_DIR ?= $(ECO_DIR)/layout
ECO_VIEWS_DIR ?= $(ECO_FINAL_DIR)/views
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff
ECO_COMPARE_DIR ?= $(ECO_DIR)/compare
ECO_TRIAL_DIR ?= $(ECO_DIR)/trial
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL_DIR)/,final.odb final.def final.v final.gds)

# The sub-make points the 2.0 rules at the ECO's folder. The final files there are the
# ECO's own, so each is given with -o, or the 2.0 stage rules behind them would build the
# whole 2.0 layout in that folder. The sub-make warns that the ECO's rules override the 2.0
# recipes of these files, and with -o neither runs. Stamps and logs go to the views folder,
# so that nothing is written beside the ECO's database.
ECO_HANDOFF_ARGS = --no-print-directory $(addprefix -o ,$(ECO_FINAL_FILES)) \
  LAYOUT_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  LAYOUT_STAMPS=$(ECO_VIEWS_DIR)/stamps LAYOUT_LOGS=$(ECO_VIEWS_DIR)/logs STAMPS=$(ECO_VIEWS_DIR)/stamps \
  SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json GRADE_SIGNOFF_REPORT=$(ECO_GRADE_SIGNOFF_OUT)/report.json

.PHONY: handoff-eco2 views-eco2 view-checks-eco2 view-check-faults-eco2 compare-eco2 compare-eco2-faults trial-eco2

# the sub-make reads this file again, with its own folder as HANDOFF_DIR and the 2.0 rule for it
ifneq ($(abspath $(ECO_HANDOFF_DIR)),$(abspath $(HANDOFF_DIR)))
$(ECO_HANDOFF_DIR)/SHA256SUMS: $(ECO_FINAL_FILES) FORCE
	@$(MAKE) $(ECO_HANDOFF_ARGS) $@
endif

handoff-eco2: $(ECO_HANDOFF_DIR)/SHA256SUMS

views-eco2: $(ECO_FINAL_FILES)
	@$(MAKE) $(ECO_HANDOFF_ARGS) views

view-checks-eco2: $(ECO_FINAL_FILES)
	@$(MAKE) $(ECO_HANDOFF_ARGS) view-checks

view-check-faults-eco2: $(ECO_FINAL_FILES)
	@$(MAKE) $(ECO_HANDOFF_ARGS) view-check-faults

# comparison with the views of release 2.0
# The 2.0 folder is read as it stands and never remade from here, so its SHA256SUMS enters
# the stamp without being a prerequisite.
BASE_HANDOFF_DIR ?= $(HANDOFF_DIR)
COMPARED_LIBS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
COMPARED_SDCS := $(notdir $(HANDOFF_SDCS))
ECO_COMPARE_SCRIPTS := flow/lef_compare.py flow/liberty_diff.py flow/liberty_compare.py flow/sdc_compare.py \
  flow/spef_diff.py

$(ECO_COMPARE_DIR)/inputs.sha: $(ECO_HANDOFF_DIR)/SHA256SUMS $(ECO_COMPARE_SCRIPTS) FORCE
	@test -f $(BASE_HANDOFF_DIR)/SHA256SUMS || { echo "no release 2.0 views in $(BASE_HANDOFF_DIR): make handoff"; exit 1; }
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(BASE_HANDOFF_DIR)/SHA256SUMS)

# every view, byte for byte
$(ECO_COMPARE_DIR)/views.txt: $(ECO_COMPARE_DIR)/inputs.sha
	awk 'FNR == NR { base[$$2] = $$1; next } \
	  { print (!($$2 in base) ? "added    " : base[$$2] == $$1 ? "same     " : "differs  ") $$2; delete base[$$2] } \
	  END { for (name in base) print "missing  " name }' $(BASE_HANDOFF_DIR)/SHA256SUMS $(ECO_HANDOFF_DIR)/SHA256SUMS > $@
	cat $@

# The abstract passes if it is the same file, or else if its outline, pins and
# obstructions are equal, with any change of antenna figures listed.
$(ECO_COMPARE_DIR)/lef.txt: $(ECO_COMPARE_DIR)/inputs.sha
	if cmp -s $(BASE_HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef; then \
	  echo "LEF COMPARE PASS: $(ECO_HANDOFF_DIR)/$(DESIGN).lef equals $(BASE_HANDOFF_DIR)/$(DESIGN).lef byte for byte" > $@.new; \
	else \
	  python3 flow/lef_compare.py $(BASE_HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef > $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }; \
	fi
	mv $@.new $@
	cat $@

$(ECO_COMPARE_DIR)/liberty_diff.txt: $(ECO_COMPARE_DIR)/inputs.sha
	python3 flow/liberty_diff.py $(BASE_HANDOFF_DIR) $(ECO_HANDOFF_DIR) $(COMPARED_LIBS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(ECO_COMPARE_DIR)/sdc.txt: $(ECO_COMPARE_DIR)/inputs.sha
	python3 flow/sdc_compare.py $(BASE_HANDOFF_DIR) $(ECO_HANDOFF_DIR) $(COMPARED_SDCS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# nets whose parasitics changed, a report that fails only on a file it cannot read
$(ECO_COMPARE_DIR)/spef.txt: $(ECO_COMPARE_DIR)/inputs.sha
	for corner in slow typ fast; do \
	  python3 flow/spef_diff.py $(BASE_HANDOFF_DIR)/$(DESIGN)_$$corner.spef $(ECO_HANDOFF_DIR)/$(DESIGN)_$$corner.spef || exit 1; \
	done > $@.new
	mv $@.new $@
	cat $@

ECO_COMPARISONS := $(addprefix $(ECO_COMPARE_DIR)/,views.txt lef.txt liberty_diff.txt sdc.txt spef.txt)

compare-eco2: $(ECO_COMPARISONS)

# each comparison fails on a broken copy of the 2.1 views: psel moved by one track, the
# models with pslverr renamed, and an SDC with one output load changed
compare-eco2-faults: $(ECO_COMPARISONS)
	rm -rf $(ECO_COMPARE_DIR)/broken && mkdir -p $(ECO_COMPARE_DIR)/broken
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(DESIGN).lef $(COMPARED_LIBS) $(COMPARED_SDCS)) $(ECO_COMPARE_DIR)/broken/
	awk '/^  PIN psel$$/ { pin = 1 } /^  END psel$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0 } { print }' \
	  $(ECO_HANDOFF_DIR)/$(DESIGN).lef > $(ECO_COMPARE_DIR)/broken/$(DESIGN).lef
	sed -i 's/pin("pslverr")/pin("pslverr_renamed")/' $(ECO_COMPARE_DIR)/broken/$(DESIGN)_func_slow.lib
	sed -i 's/^set_load 0.020 /set_load 0.010 /' $(ECO_COMPARE_DIR)/broken/$(DESIGN)_func_148p5mhz_slow.sdc
	if cmp -s $(ECO_HANDOFF_DIR)/$(DESIGN)_func_148p5mhz_slow.sdc $(ECO_COMPARE_DIR)/broken/$(DESIGN)_func_148p5mhz_slow.sdc; then \
	  echo "the load of m_axis_* was left as it was"; exit 1; fi
	if python3 flow/lef_compare.py $(BASE_HANDOFF_DIR)/$(DESIGN).lef $(ECO_COMPARE_DIR)/broken/$(DESIGN).lef \
	  > $(ECO_COMPARE_DIR)/broken/lef.txt 2>&1; then echo "the abstract with psel moved passed the LEF comparison"; exit 1; fi
	grep -m2 'DIFF\|FAIL' $(ECO_COMPARE_DIR)/broken/lef.txt
	if python3 flow/liberty_diff.py $(BASE_HANDOFF_DIR) $(ECO_COMPARE_DIR)/broken $(COMPARED_LIBS) \
	  > $(ECO_COMPARE_DIR)/broken/liberty_diff.txt 2>&1; then echo "the models with pslverr renamed passed the Liberty diff"; exit 1; fi
	grep -m2 'DIFFERENT\|FAIL' $(ECO_COMPARE_DIR)/broken/liberty_diff.txt
	if python3 flow/sdc_compare.py $(BASE_HANDOFF_DIR) $(ECO_COMPARE_DIR)/broken $(COMPARED_SDCS) \
	  > $(ECO_COMPARE_DIR)/broken/sdc.txt 2>&1; then echo "the SDC with a load changed passed the SDC comparison"; exit 1; fi
	grep -m2 'DIFFERENT\|FAIL' $(ECO_COMPARE_DIR)/broken/sdc.txt

# trial integration of the 2.1 views at both grades, beside the sign-off runs of the ECO levels
trial-eco2:
	@$(MAKE) --no-print-directory trial TRIAL_VIEWS=$(ECO_HANDOFF_DIR) TRIAL_DIR=$(ECO_TRIAL_DIR) \
	  TRIAL_SIGNOFF_118mhz=$(ECO_SIGNOFF_OUT) TRIAL_SIGNOFF_148p5mhz=$(ECO_GRADE_SIGNOFF_OUT)
