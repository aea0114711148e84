DESIGN := espalier_shp

# levels
# The RADIUS 2 build gives release 2.2's layout, which both of its grades read. The
# derivative at RADIUS 3 builds in its own folder, and its wrapper puts the core one
# instance down, so every name that a script or constraint gives inside the core starts
# with CORE_PATH. The level's functional SDC sets the same prefix as core_path.
ifeq ($(DESIGN),espalier_shp_radius3)
BUILD := build/radius3
DESIGN_FILE := designs/espalier_shp_radius3.json
CORE_PATH := u_core.
SDC := constraints/func_radius3.sdc
SIGNOFF_CONFIGS := signoff/espalier_shp_radius3.toml
CASES := tests/cases/radius3
BENCH_DEFINES := +define+DUT_TOP=espalier_shp_radius3 +define+DUT_ID=53485003
ROUTE_OVERFLOW_ALLOWED := 0
# the global router's Metal2 capacity, from what the detailed router filled in the window stack
ROUTE_METAL2_ADJUSTMENT := 0.6
# clock nets above Metal2 after the tree, which leaves Metal2 to the window stack's words
ROUTE_CLOCK_BOTTOM := Metal3
# no rail vias under the straps where the west column's words turn into the window stack
GRID_RAIL_VIA_GAP := 814.72 202.68 937.44 1258.74
# setup slack (ns) that power recovery keeps after the tree and in the routed ECO round,
# from what the recovery gains on the derivative (doc/physical.rst)
CTS_RECOVERY_MARGIN := 1.1
ECO_RECOVERY_MARGIN := 1.0
else ifeq ($(DESIGN),espalier_shp)
BUILD := build
DESIGN_FILE := design.json
CORE_PATH :=
SDC := constraints/func_1080p120.sdc
SIGNOFF_CONFIGS := signoff/espalier_shp.toml signoff/espalier_shp_1080p120.toml
CASES := tests/cases
BENCH_DEFINES :=
ROUTE_OVERFLOW_ALLOWED := 0
ROUTE_METAL2_ADJUSTMENT := 0.65
ROUTE_CLOCK_BOTTOM := Metal2
GRID_RAIL_VIA_GAP :=
CTS_RECOVERY_MARGIN := 0.3
ECO_RECOVERY_MARGIN := 0.2
else
$(error DESIGN is espalier_shp or espalier_shp_radius3)
endif

STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
GRADE_CONFIG := signoff/$(DESIGN)_1080p120.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FILES := constraints/common.sdc constraints/func_common.sdc constraints/func.sdc constraints/func_1080p120.sdc \
  $(if $(CORE_PATH),constraints/func_radius3.sdc) constraints/shift.sdc

# POWER_RECOVERY=0 leaves out both recovery steps, to measure what they gain
POWER_RECOVERY ?= 1

export NETLIST LAYOUT_DIR CORE_PATH DESIGN ROUTE_OVERFLOW_ALLOWED ROUTE_METAL2_ADJUSTMENT ROUTE_CLOCK_BOTTOM \
  GRID_RAIL_VIA_GAP POWER_RECOVERY CTS_RECOVERY_MARGIN ECO_RECOVERY_MARGIN

# build/ may be a link whose folder is not made yet
$(shell mkdir -p "$$(readlink -f $(BUILD))")

# content stamps
# a stamp is rewritten only when the sha256 of its files, or of the text given with them,
# changes, and stages depend on stamps, so a new date alone never runs a stage again
content_stamp = mkdir -p $(dir $(1)) && { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

all: synthesis ci-flow equivalence layout views

.DELETE_ON_ERROR:
.PHONY: all synthesis layout ci-flow equivalence early handoff signoff clean model-test function ci FORCE
FORCE:

include flow/layout.mk
include flow/backend.mk
include flow/handoff.mk
include tools/tools.mk
include tools/power_sim.mk
include flow/power.mk
include flow/trial.mk
include tests/survivors.mk

synthesis: $(NETLIST)

layout: $(FINAL_GDS)

ci-flow: $(CI_FLOW_NETLIST) $(CI_FLOW_CHECKS)

equivalence: $(EQUIV_DIR)/passed

# both RADIUS 2 grades read the one layout
early: $(CI_FLOW_DEF)
	for config in $(SIGNOFF_CONFIGS); do signoff run $$config --early $(CI_FLOW_DEF) || exit 1; done

# the checks of every landing
model-test:
	python3 model/test_model.py

function:
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config --only lock,design,bench,coverage,mutants -j 7 \
	    --out $(BUILD)/signoff/function_$$(basename $$config .toml) || exit 1; \
	done

# CI runs both layouts side by side, and the model's own test once for both radii
CI_LEVEL_TARGETS := function xcheck ci-flow floorplan-check-faults scan-shift scan-shift-fault equivalence early
.PHONY: ci-level
ci-level: $(CI_LEVEL_TARGETS)

ci: model-test survivors survivors-fault
	@$(MAKE) --no-print-directory DESIGN=espalier_shp ci-level > $(BUILD)/ci_radius2.log 2>&1 & radius2=$$!; \
	$(MAKE) --no-print-directory DESIGN=espalier_shp_radius3 ci-level > $(BUILD)/ci_radius3.log 2>&1 & radius3=$$!; \
	failed=0; wait $$radius2 || failed=1; wait $$radius3 || failed=1; \
	tail -3 $(BUILD)/ci_radius2.log $(BUILD)/ci_radius3.log; exit $$failed

# every level from a clean checkout: release 2.2's layout and the derivative's, each with
# the project's own checks and the sign-off command on its levels
.PHONY: signoff-level
signoff:
	@$(MAKE) --no-print-directory DESIGN=espalier_shp signoff-level > $(BUILD)/signoff_radius2.log 2>&1 & radius2=$$!; \
	$(MAKE) --no-print-directory DESIGN=espalier_shp_radius3 signoff-level > $(BUILD)/signoff_radius3.log 2>&1 & radius3=$$!; \
	failed=0; wait $$radius2 || failed=1; wait $$radius3 || failed=1; \
	grep -hE '^(PASS|FAIL|OPEN) ' $(BUILD)/signoff_radius2.log $(BUILD)/signoff_radius3.log; \
	exit $$failed

signoff-level: all
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	check() { \
	  name=$$1; result=$$2; shift 2; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "PASS  $(DESIGN) $$name: $$(tail -1 $$result)"; \
	  else echo "FAIL  $(DESIGN) $$name, see $(SIGNOFF_LOGS)/$$name.log"; failed=1; fi; \
	}; \
	run_signoff() { \
	  config=$$1; name=$$(basename $$config .toml); \
	  if signoff run $$config --out $(BUILD)/signoff/final$${name#$(DESIGN)} $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) \
	    $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1; then echo PASS; else echo FAIL; fi \
	    > $(SIGNOFF_LOGS)/signoff_$$name.verdict; \
	}; \
	check scan-shift $(SCAN_DIR)/scan_shift.log $(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST); \
	check xcheck $(XCHECK_DIR)/xcheck.log $(MAKE) xcheck; \
	check xcheck-netlist $(XCHECK_NETLIST_DIR)/xcheck.log $(MAKE) xcheck-netlist; \
	check clock-report $(LAYOUT_LOGS)/clock_report.log $(MAKE) clock-report; \
	check slice-report $(LAYOUT_LOGS)/final_slices.log $(MAKE) slice-report-final; \
	check floorplan-check $(LAYOUT_LOGS)/final_floorplan_check.log $(MAKE) floorplan-check-final; \
	check spare-table $(LAYOUT_LOGS)/spare_table_check.log $(MAKE) spare-table-check; \
	echo "running the sign-off command on $(SIGNOFF_CONFIGS)"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  rm -f $(SIGNOFF_LOGS)/signoff_$$(basename $$config .toml).verdict; \
	  run_signoff $$config & \
	done; wait; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  result=$$(cat $(SIGNOFF_LOGS)/signoff_$$name.verdict 2>/dev/null || echo FAIL); \
	  [ "$$result" = PASS ] || failed=1; \
	  echo "$$result  $$name sign-off: $$(tail -1 $(SIGNOFF_LOGS)/signoff_$$name.log)"; \
	done; \
	check handoff $(VIEW_CHECKS) $(MAKE) -k $(HANDOFF_DIR)/SHA256SUMS \
	  SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json GRADE_SIGNOFF_REPORT=$(GRADE_SIGNOFF_OUT)/report.json; \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
