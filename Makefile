DESIGN := espalier_shp
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR := $(BUILD)/layout
EQUIV_DIR := $(BUILD)/equivalence
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc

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
include flow/trial.mk

synthesis: $(NETLIST)

layout: $(FINAL_GDS)

ci-flow: $(CI_FLOW_NETLIST) $(CI_FLOW_CHECKS)

equivalence: $(EQUIV_DIR)/passed

early: $(CI_FLOW_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(CI_FLOW_DEF)

# the checks of every landing
model-test:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

ci: model-test function xcheck ci-flow floorplan-check-faults scan-shift scan-shift-fault equivalence early

signoff: all
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(BUILD)/*
