DESIGN := espalier_shp
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
GRADE_CONFIG := signoff/$(DESIGN)_1080p120.toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/common.sdc constraints/func_common.sdc constraints/func.sdc constraints/func_1080p120.sdc \
  constraints/shift.sdc

export NETLIST LAYOUT_DIR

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

synthesis: $(NETLIST)

layout: $(FINAL_GDS)

ci-flow: $(CI_FLOW_NETLIST) $(CI_FLOW_CHECKS)

equivalence: $(EQUIV_DIR)/passed

# both grades read the one layout
early: $(CI_FLOW_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_FLOW_DEF)
	signoff run $(GRADE_CONFIG) --early $(CI_FLOW_DEF)

# the checks of every landing
model-test:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function_1080p120

ci: model-test function xcheck ci-flow floorplan-check-faults scan-shift scan-shift-fault equivalence early

signoff: all
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	check() { \
	  name=$$1; result=$$2; shift 2; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo "PASS  $$name: $$(tail -1 $$result)"; \
	  else echo "FAIL  $$name, see $(SIGNOFF_LOGS)/$$name.log"; failed=1; fi; \
	}; \
	run_signoff() { \
	  name=$$1; config=$$2; out=$$3; \
	  if signoff run $$config --out $$out $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS) \
	    > $(SIGNOFF_LOGS)/$$name.log 2>&1; then echo PASS; else echo FAIL; fi > $(SIGNOFF_LOGS)/$$name.verdict; \
	}; \
	signoff_pair() { \
	  echo "running the sign-off command on $$2 into $$3 and on $$5 into $$6"; \
	  rm -f $(SIGNOFF_LOGS)/$$1.verdict $(SIGNOFF_LOGS)/$$4.verdict; \
	  run_signoff $$1 $$2 $$3 & run_signoff $$4 $$5 $$6 & wait; \
	  for name in $$1 $$4; do \
	    result=$$(cat $(SIGNOFF_LOGS)/$$name.verdict 2>/dev/null || echo FAIL); \
	    [ "$$result" = PASS ] || failed=1; \
	    echo "$$result  $$name: $$(tail -1 $(SIGNOFF_LOGS)/$$name.log)"; \
	  done; \
	}; \
	check scan-shift $(SCAN_DIR)/scan_shift.log $(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST); \
	check xcheck $(XCHECK_DIR)/xcheck.log $(MAKE) xcheck; \
	check xcheck-netlist $(XCHECK_NETLIST_DIR)/xcheck.log $(MAKE) xcheck-netlist; \
	check clock-report $(LAYOUT_LOGS)/clock_report.log $(MAKE) clock-report; \
	check slice-report $(LAYOUT_LOGS)/final_slices.log $(MAKE) slice-report-final; \
	check floorplan-check $(LAYOUT_LOGS)/final_floorplan_check.log $(MAKE) floorplan-check-final; \
	check spare-table $(LAYOUT_LOGS)/spare_table_check.log $(MAKE) spare-table-check; \
	signoff_pair signoff $(SIGNOFF_CONFIG) $(SIGNOFF_OUT) signoff-1080p120 $(GRADE_CONFIG) $(GRADE_SIGNOFF_OUT); \
	check handoff $(VIEW_CHECKS) $(MAKE) -k $(HANDOFF_DIR)/SHA256SUMS SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  GRADE_SIGNOFF_REPORT=$(GRADE_SIGNOFF_OUT)/report.json; \
	exit $$failed

clean:
	rm -rf $(BUILD)/*
