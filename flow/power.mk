# power estimate of a placed or later stage at both grades, on the workload's activity
# OpenROAD reads the stage's DEF, because its power report agrees with sign-off's
# within 0.5% where the router's leaves out half of the flip-flops' clock-pin energy
# (runs/019)
POWER_DB ?= $(LAYOUT_DIR)/9_place.def
POWER_SPEF ?=
# the derivative has one grade, whose SDC sets its core path
POWER_GRADES := $(if $(CORE_PATH),func_radius3,func func_1080p120)

.PHONY: power-estimate power-breakdown power-breakdown-fault

power-estimate: $(foreach grade,$(POWER_GRADES),$(POWER_DIR)/estimate_$(grade)/breakdown.rst)

$(POWER_DIR)/estimate_%/breakdown.rst: $(POWER_DIR)/workload_%.vcd $(POWER_DB) flow/power_estimate.tcl \
  flow/power_breakdown.py $(SDC_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$< POWER_SDC=constraints/$*.sdc POWER_OUT=$(@D) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/power_estimate.tcl > $(@D)/estimate.log 2>&1 \
	  || { tail -20 $(@D)/estimate.log; exit 1; }
	python3 flow/power_breakdown.py $(@D)/instances.tsv $(@D)/netlist.v "Power estimate, $*" > $@.part
	mv $@.part $@

# tables of a sign-off level's power check: make power-breakdown POWER_SIGNOFF=DIR
power-breakdown:
	test -f "$(POWER_SIGNOFF)/power/instances.tsv"
	python3 flow/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/layout/final.v \
	  "Sign-off power, $(notdir $(POWER_SIGNOFF))"

# a row whose power is not a number and a cell of no known class must both fail
power-breakdown-fault:
	test -f "$(POWER_SIGNOFF)/power/instances.tsv"
	mkdir -p $(POWER_DIR)/fault
	sed '100s/\t[^\t]*$$/\tnot-a-number/' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/fault/bad_number.tsv
	sed '200s/\tsg13g2_[a-z0-9_]*\t/\tsg13g2_unknown_1\t/' $(POWER_SIGNOFF)/power/instances.tsv \
	  > $(POWER_DIR)/fault/bad_class.tsv
	for fault in bad_number bad_class; do \
	  if python3 flow/power_breakdown.py $(POWER_DIR)/fault/$$fault.tsv $(POWER_SIGNOFF)/layout/final.v \
	    > /dev/null 2> $(POWER_DIR)/fault/$$fault.log; then \
	    echo "the table with a $$fault passed"; exit 1; \
	  fi; \
	  cat $(POWER_DIR)/fault/$$fault.log; \
	done
