# hand-off views of release 1.1, written by the rules of release 1.0 from the ECO's layout
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_TRIAL_DIR := $(ECO_DIR)/trial
ECO_LAYOUT_RESULTS := $(addprefix $(ECO_LAYOUT)/,final.odb final.def final.v final.spef final.gds scan_chains.tsv slices.tsv)

# The sub-make points the 1.0 rules at the ECO's folder. The final files there are the
# ECO stages' own, so each is given with -o: the 1.0 stage rules behind them would
# otherwise rebuild the whole 1.0 layout in that folder. The sub-make warns that the ECO
# rules override the 1.0 recipes of these files; with -o neither recipe runs.
ECO_HANDOFF_ARGS = --no-print-directory $(addprefix -o ,$(ECO_LAYOUT_RESULTS)) \
  LAYOUT_DIR=$(ECO_LAYOUT) LAYOUT_STAMPS=$(ECO_DIR)/handoff_stamps LAYOUT_LOGS=$(ECO_DIR)/handoff_logs \
  STAMPS=$(ECO_DIR)/handoff_stamps HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/report.json

.PHONY: handoff-eco1 views-eco1 view-checks-eco1 view-check-faults-eco1 lef-compare lef-compare-fault \
  liberty-compare liberty-compare-fault gds-compare gds-compare-fault trial-eco1

handoff: handoff-eco1

handoff-eco1: $(ECO_LAYOUT_RESULTS)
	$(MAKE) $(ECO_HANDOFF_ARGS) $(ECO_HANDOFF_DIR)/SHA256SUMS

views-eco1: $(ECO_LAYOUT_RESULTS)
	$(MAKE) $(ECO_HANDOFF_ARGS) views

view-checks-eco1: $(ECO_LAYOUT_RESULTS)
	$(MAKE) $(ECO_HANDOFF_ARGS) view-checks

view-check-faults-eco1: $(ECO_LAYOUT_RESULTS)
	$(MAKE) $(ECO_HANDOFF_ARGS) view-check-faults

# abstracts of the two releases
ECO_COMPARE_DIR := $(ECO_DIR)/handoff_compare

lef-compare: $(HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef
	@mkdir -p $(ECO_COMPARE_DIR)
	python3 flow/lef_compare.py $^ > $(ECO_COMPARE_DIR)/lef.txt || { cat $(ECO_COMPARE_DIR)/lef.txt; exit 1; }
	cat $(ECO_COMPARE_DIR)/lef.txt

# psel moved by one track along the south edge must fail the comparison
lef-compare-fault: $(HANDOFF_DIR)/$(DESIGN).lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef
	rm -rf $(ECO_COMPARE_DIR)/fault_lef && mkdir -p $(ECO_COMPARE_DIR)/fault_lef
	awk '/^  PIN psel$$/ { pin = 1 } /^  END psel$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0 } { print }' \
	  $(ECO_HANDOFF_DIR)/$(DESIGN).lef > $(ECO_COMPARE_DIR)/fault_lef/moved_pin.lef
	if python3 flow/lef_compare.py $(HANDOFF_DIR)/$(DESIGN).lef $(ECO_COMPARE_DIR)/fault_lef/moved_pin.lef \
	  > $(ECO_COMPARE_DIR)/fault_lef/moved_pin.log 2>&1; then \
	  cat $(ECO_COMPARE_DIR)/fault_lef/moved_pin.log; echo "the abstract with psel moved passed the LEF comparison"; exit 1; \
	fi
	cat $(ECO_COMPARE_DIR)/fault_lef/moved_pin.log

# timing models of the two releases
HANDOFF_MODEL_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))

liberty-compare: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODEL_NAMES)) $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_MODEL_NAMES))
	@mkdir -p $(ECO_COMPARE_DIR)
	python3 flow/liberty_compare.py $(HANDOFF_DIR) $(ECO_HANDOFF_DIR) $(HANDOFF_MODEL_NAMES) > $(ECO_COMPARE_DIR)/liberty.txt \
	  || { cat $(ECO_COMPARE_DIR)/liberty.txt; exit 1; }
	cat $(ECO_COMPARE_DIR)/liberty.txt

# a model with pslverr renamed must fail the comparison
liberty-compare-fault: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODEL_NAMES)) $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_MODEL_NAMES))
	rm -rf $(ECO_COMPARE_DIR)/fault_liberty && mkdir -p $(ECO_COMPARE_DIR)/fault_liberty
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(HANDOFF_MODEL_NAMES)) $(ECO_COMPARE_DIR)/fault_liberty/
	sed -i 's/pin("pslverr")/pin("pslverr_renamed")/' $(ECO_COMPARE_DIR)/fault_liberty/$(DESIGN)_func_slow.lib
	if python3 flow/liberty_compare.py $(HANDOFF_DIR) $(ECO_COMPARE_DIR)/fault_liberty $(HANDOFF_MODEL_NAMES) \
	  > $(ECO_COMPARE_DIR)/fault_liberty/compare.log 2>&1; then \
	  echo "a model with a renamed pin passed the Liberty comparison"; exit 1; \
	fi
	grep -i 'differ' $(ECO_COMPARE_DIR)/fault_liberty/compare.log

# layouts of the two releases: every cell added or removed must lie in the areas of the
# ECO's new cells, each taken 3 um wider for the fill placed again beside them
ECO_REGISTER_AREAS := 1257.00 511.08 1383.96 634.26, 1569.00 31.02 1692.12 411.24
ECO_CELL_AREAS := 862.92 624.48 1156.92 694.74, $(ECO_REGISTER_AREAS)

gds-compare: $(HANDOFF_DIR)/final.gds $(ECO_HANDOFF_DIR)/final.gds
	@mkdir -p $(ECO_COMPARE_DIR)
	$(KLAYOUT) -zz -r flow/gds_compare.py -rd reference=$(word 1,$^) -rd candidate=$(word 2,$^) \
	  -rd areas="$(ECO_CELL_AREAS)" > $(ECO_COMPARE_DIR)/gds.txt 2>&1 || { cat $(ECO_COMPARE_DIR)/gds.txt; exit 1; }
	cat $(ECO_COMPARE_DIR)/gds.txt

# without the tracer's area the comparison must fail
gds-compare-fault: $(HANDOFF_DIR)/final.gds $(ECO_HANDOFF_DIR)/final.gds
	@mkdir -p $(ECO_COMPARE_DIR)
	if $(KLAYOUT) -zz -r flow/gds_compare.py -rd reference=$(word 1,$^) -rd candidate=$(word 2,$^) \
	  -rd areas="$(ECO_REGISTER_AREAS)" > $(ECO_COMPARE_DIR)/gds_fault.txt 2>&1; then \
	  cat $(ECO_COMPARE_DIR)/gds_fault.txt; echo "the comparison without the tracer's area passed"; exit 1; \
	fi
	grep -c '^FAIL' $(ECO_COMPARE_DIR)/gds_fault.txt
	grep -m3 '^FAIL\|ERROR' $(ECO_COMPARE_DIR)/gds_fault.txt

trial-eco1:
	$(MAKE) --no-print-directory trial TRIAL_VIEWS=$(ECO_HANDOFF_DIR) TRIAL_DIR=$(ECO_TRIAL_DIR)
