# the project's own checks on the ECO layout of release 2.1
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_CHECK_STAMPS := $(ECO_CHECK_DIR)/stamps
ECO_CHECK_LOGS := $(ECO_CHECK_DIR)/logs
ECO_CHECK_FAULTS := $(ECO_CHECK_DIR)/faults
ECO_USED_SPARES := $(ECO_LAYOUT)/spares_used.tsv

# The check scripts read their records from LAYOUT_DIR and write their reports there, so they
# run in a folder of their own that holds copies of release 2.0's records.
ECO_CHECK_ENV := LAYOUT_DIR=$(ECO_CHECK_DIR)

.PHONY: eco2-checks eco2-check-faults clock-report-eco2 slice-report-eco2 floorplan-check-eco2 \
  floorplan-check-eco2-fault spare-table-eco2 spare-table-eco2-check spare-table-eco2-fault mask-list-eco2 \
  mask-list-trial

eco2-checks: clock-report-eco2 slice-report-eco2 floorplan-check-eco2 spare-table-eco2-check mask-list-eco2 \
  xcheck-eco2 xcheck-netlist-eco2 scan-shift-eco2

eco2-check-faults: floorplan-check-eco2-fault spare-table-eco2-fault mask-list-trial xcheck-eco2-fault \
  xcheck-netlist-eco2-fault scan-shift-eco2-fault

# release 2.0's records, which the ECO keeps
$(ECO_CHECK_DIR)/slices.tsv: $(LAYOUT_DIR)/slices.tsv
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_CHECK_DIR)/reports/floorplan.txt: $(LAYOUT_DIR)/1_floorplan.odb
	@mkdir -p $(dir $@)
	cp $(LAYOUT_DIR)/reports/floorplan.txt $@

$(ECO_CHECK_DIR)/reports/spares.tsv: $(LAYOUT_DIR)/9_place.odb
	@mkdir -p $(dir $@)
	cp $(LAYOUT_DIR)/reports/spares.tsv $@

# clock tree
$(ECO_CHECK_STAMPS)/clock.sha: $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final_slow.spef flow/clock_report.tcl \
  $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_CHECK_DIR)/clock.passed: $(ECO_CHECK_STAMPS)/clock.sha
	@mkdir -p $(ECO_CHECK_LOGS)
	$(ECO_CHECK_ENV) CLOCK_DB=$(ECO_LAYOUT)/final.odb CLOCK_SPEF=$(ECO_LAYOUT)/final_slow.spef $(PNR) flow/clock_report.tcl \
	  > $(ECO_CHECK_LOGS)/clock_report.log 2>&1 || { tail -5 $(ECO_CHECK_LOGS)/clock_report.log; exit 1; }
	tail -1 $(ECO_CHECK_LOGS)/clock_report.log
	touch $@

clock-report-eco2: $(ECO_CHECK_DIR)/clock.passed

# slices against release 2.0's record
$(ECO_CHECK_STAMPS)/slices.sha: $(ECO_LAYOUT)/final.odb $(ECO_CHECK_DIR)/slices.tsv flow/slice_report.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_CHECK_DIR)/slices.passed: $(ECO_CHECK_STAMPS)/slices.sha
	@mkdir -p $(ECO_CHECK_LOGS)
	$(ECO_CHECK_ENV) SLICE_DB=$(ECO_LAYOUT)/final.odb $(PNR) flow/slice_report.tcl > $(ECO_CHECK_LOGS)/slices.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_LOGS)/slices.log; exit 1; }
	tail -1 $(ECO_CHECK_LOGS)/slices.log
	touch $@

slice-report-eco2: $(ECO_CHECK_DIR)/slices.passed

# floorplan, scan and spares, with the used spares as the ECO reports them
ECO_FLOORPLAN_RECORDS := $(ECO_CHECK_DIR)/reports/floorplan.txt $(ECO_CHECK_DIR)/reports/spares.tsv

$(ECO_CHECK_STAMPS)/floorplan_check.sha: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES) $(ECO_FLOORPLAN_RECORDS) \
  flow/check_floorplan.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_CHECK_DIR)/floorplan_check.passed: $(ECO_CHECK_STAMPS)/floorplan_check.sha
	@mkdir -p $(ECO_CHECK_LOGS)
	$(ECO_CHECK_ENV) CHECK_DEF=$(ECO_LAYOUT)/final.def SPARE_REPORT=$(ECO_USED_SPARES) $(PNR) flow/check_floorplan.tcl \
	  > $(ECO_CHECK_LOGS)/floorplan_check.log 2>&1 \
	  || { grep -E 'FAIL|Error' $(ECO_CHECK_LOGS)/floorplan_check.log | head -40; exit 1; }
	grep ' through ' $(ECO_CHECK_LOGS)/floorplan_check.log
	tail -1 $(ECO_CHECK_LOGS)/floorplan_check.log
	touch $@

floorplan-check-eco2: $(ECO_CHECK_DIR)/floorplan_check.passed

# the spare report without the first gate of m_axis_tuser must fail the floorplan check
floorplan-check-eco2-fault: $(ECO_LAYOUT)/final.def $(ECO_USED_SPARES) $(ECO_FLOORPLAN_RECORDS)
	@mkdir -p $(ECO_CHECK_FAULTS)
	awk -F'\t' 'NR > 1 && gate == "" && $$6 == "m_axis_tuser" { gate = $$2 } NR == 1 || $$2 != gate' \
	  $(ECO_USED_SPARES) > $(ECO_CHECK_FAULTS)/spares_gate_missing.tsv
	test $$(wc -l < $(ECO_CHECK_FAULTS)/spares_gate_missing.tsv) -lt $$(wc -l < $(ECO_USED_SPARES))
	if $(ECO_CHECK_ENV) CHECK_DEF=$(ECO_LAYOUT)/final.def SPARE_REPORT=$(ECO_CHECK_FAULTS)/spares_gate_missing.tsv \
	  $(PNR) flow/check_floorplan.tcl > $(ECO_CHECK_FAULTS)/spares_gate_missing.log 2>&1; then \
	  echo "the spare report without a gate passed the floorplan check"; exit 1; \
	fi
	grep FAIL $(ECO_CHECK_FAULTS)/spares_gate_missing.log

# table of the spares that remain after the ECO; make spare-table-eco2 writes it into the
# physical plan, and spare-table-eco2-check fails when the committed table is not the layout's
ECO_SPARE_TABLE := $(ECO_CHECK_DIR)/reports/spare_table.rst
ECO_SPARE_TABLE_DOC := doc/spare_cells_2_1.inc

$(ECO_CHECK_STAMPS)/spare_table.sha: $(ECO_LAYOUT)/final.odb $(ECO_USED_SPARES) flow/spare_table.tcl $(LAYOUT_COMMON) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_SPARE_TABLE): $(ECO_CHECK_STAMPS)/spare_table.sha
	@mkdir -p $(ECO_CHECK_LOGS)
	$(ECO_CHECK_ENV) SPARE_DB=$(ECO_LAYOUT)/final.odb SPARE_REPORT=$(ECO_USED_SPARES) SPARE_TABLE=$@ \
	  $(PNR) flow/spare_table.tcl > $(ECO_CHECK_LOGS)/spare_table.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_LOGS)/spare_table.log; exit 1; }
	tail -1 $(ECO_CHECK_LOGS)/spare_table.log

spare-table-eco2: $(ECO_SPARE_TABLE)
	cp $< $(ECO_SPARE_TABLE_DOC)

spare-table-eco2-check: $(ECO_SPARE_TABLE)
	diff $(ECO_SPARE_TABLE_DOC) $< > $(ECO_CHECK_LOGS)/spare_table_diff.log \
	  || { head -20 $(ECO_CHECK_LOGS)/spare_table_diff.log; \
	       echo "FAIL $(ECO_SPARE_TABLE_DOC) is not the table of the ECO layout" | tee $(ECO_CHECK_LOGS)/spare_table_check.log; \
	       exit 1; }
	echo "PASS spare table of release 2.1: $$(grep -cE '^     - ``(m_axis_tuser|m_axis_tlast|revision)``$$' $<) used cells as committed" \
	  | tee $(ECO_CHECK_LOGS)/spare_table_check.log

# a committed table that has lost one used cell must fail the comparison
spare-table-eco2-fault: $(ECO_SPARE_TABLE)
	@mkdir -p $(ECO_CHECK_FAULTS)
	awk '/^Used by the ECO:/ { used = 1 } used && !done && /^   \* - [0-9]/ { skip = 5; done = 1 } \
	  skip { skip--; next } { print }' $(ECO_SPARE_TABLE_DOC) > $(ECO_CHECK_FAULTS)/spare_table.inc
	! cmp -s $(ECO_SPARE_TABLE_DOC) $(ECO_CHECK_FAULTS)/spare_table.inc
	if $(MAKE) --no-print-directory spare-table-eco2-check ECO_SPARE_TABLE_DOC=$(ECO_CHECK_FAULTS)/spare_table.inc \
	  ECO_CHECK_LOGS=$(ECO_CHECK_FAULTS) > $(ECO_CHECK_FAULTS)/spare_table.log 2>&1; then \
	  echo "a table without a used cell passed the spare table check"; exit 1; \
	fi
	grep -m1 "^FAIL" $(ECO_CHECK_FAULTS)/spare_table.log

# Metal and via masks that differ between the two GDS files, listed for the hand-off. Any base
# layer that differs is listed too, but the check of the base layers is sign-off's own.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_MASK_LIST := $(ECO_CHECK_DIR)/reports/mask_list.tsv

$(ECO_CHECK_STAMPS)/mask_list.sha: $(FINAL_GDS) $(ECO_LAYOUT)/final.gds flow/mask_list.py $(KIT_LAYERS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_MASK_LIST): $(ECO_CHECK_STAMPS)/mask_list.sha
	@mkdir -p $(ECO_CHECK_LOGS) $(dir $@)
	$(MASK_PYTHON) flow/mask_list.py $(FINAL_GDS) $(ECO_LAYOUT)/final.gds $(KIT_LAYERS) $@ \
	  > $(ECO_CHECK_LOGS)/mask_list.log 2>&1 || { tail -5 $(ECO_CHECK_LOGS)/mask_list.log; exit 1; }
	tail -4 $(ECO_CHECK_LOGS)/mask_list.log

mask-list-eco2: $(ECO_MASK_LIST)

# release 2.0's GDS against itself lists nothing, against a copy with one Metal3 box only
# Metal3, and a cut-off copy or a layer table without the layout's layers must fail
MASK_TRIAL_BOX := 5.0,5.0,7.0,5.5

mask-list-trial: $(FINAL_GDS)
	@mkdir -p $(ECO_CHECK_FAULTS)
	$(MASK_PYTHON) flow/mask_list.py $(FINAL_GDS) $(FINAL_GDS) $(KIT_LAYERS) $(ECO_CHECK_FAULTS)/mask_list_same.tsv \
	  > $(ECO_CHECK_FAULTS)/mask_list_same.log 2>&1 || { tail -5 $(ECO_CHECK_FAULTS)/mask_list_same.log; exit 1; }
	grep -x 'other layers that differ: none' $(ECO_CHECK_FAULTS)/mask_list_same.log
	grep -x 'metal and via masks that differ: none' $(ECO_CHECK_FAULTS)/mask_list_same.log
	grep -x 'layers whose labels differ: none' $(ECO_CHECK_FAULTS)/mask_list_same.log
	$(MASK_PYTHON) flow/add_shape.py $(FINAL_GDS) $(ECO_CHECK_FAULTS)/metal3_added.gds 30/0 $(MASK_TRIAL_BOX)
	$(MASK_PYTHON) flow/mask_list.py $(FINAL_GDS) $(ECO_CHECK_FAULTS)/metal3_added.gds $(KIT_LAYERS) \
	  $(ECO_CHECK_FAULTS)/mask_list_metal3.tsv > $(ECO_CHECK_FAULTS)/mask_list_metal3.log 2>&1 \
	  || { tail -5 $(ECO_CHECK_FAULTS)/mask_list_metal3.log; exit 1; }
	grep -x 'other layers that differ: none' $(ECO_CHECK_FAULTS)/mask_list_metal3.log
	grep -x 'metal and via masks that differ: Metal3' $(ECO_CHECK_FAULTS)/mask_list_metal3.log
	head -c 1000000 $(FINAL_GDS) > $(ECO_CHECK_FAULTS)/cut_off.gds
	if $(MASK_PYTHON) flow/mask_list.py $(FINAL_GDS) $(ECO_CHECK_FAULTS)/cut_off.gds $(KIT_LAYERS) \
	  $(ECO_CHECK_FAULTS)/mask_list_cut_off.tsv > $(ECO_CHECK_FAULTS)/mask_list_cut_off.log 2>&1; then \
	  echo "a cut-off GDS passed the mask list"; exit 1; \
	fi
	tail -1 $(ECO_CHECK_FAULTS)/mask_list_cut_off.log
	echo '<layer-properties><properties><name>Unused.drawing</name><source>255/0</source></properties></layer-properties>' \
	  > $(ECO_CHECK_FAULTS)/unused_layers.lyp
	if $(MASK_PYTHON) flow/mask_list.py $(FINAL_GDS) $(FINAL_GDS) $(ECO_CHECK_FAULTS)/unused_layers.lyp \
	  $(ECO_CHECK_FAULTS)/mask_list_unmapped.tsv > $(ECO_CHECK_FAULTS)/mask_list_unmapped.log 2>&1; then \
	  echo "layouts without a layer of the table passed the mask list"; exit 1; \
	fi
	tail -1 $(ECO_CHECK_FAULTS)/mask_list_unmapped.log
