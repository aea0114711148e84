# trial integration of the block from its hand-off views, run by hand and not in CI:
#   make trial TRIAL_VIEWS=path/to/handoff [TRIAL_GRADES=148p5mhz]
# The top is placed and routed once, since nothing in it depends on the grade, and timed
# in the functional mode at each grade and in scan shift.
TRIAL_VIEWS ?= $(HANDOFF_DIR)
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_MARGIN ?= 300
TRIAL_HALO ?= 20
TRIAL_STRAP_PITCH ?= 60
TRIAL_STRAP_WIDTH ?= 2.2
TRIAL_STRAP_OVERLAP ?= 5
TRIAL_MODES ?= func shift
TRIAL_GRADES ?= $(VIEW_GRADES)
TRIAL_PERIOD_118mhz := 8.47
TRIAL_PERIOD_148p5mhz := 6.734
TRIAL_CORNERS := slow fast
TRIAL_CLOCK_CORNERS := slow typ fast

# one functional model of each corner serves every grade of the level
$(foreach grade,$(TRIAL_GRADES),$(foreach corner,$(TRIAL_CORNERS),\
  $(eval TRIAL_MODEL_func_$(grade)_$(corner) ?= $(TRIAL_VIEWS)/$(DESIGN)_func_$(corner).lib)))
TRIAL_MODEL_shift_slow ?= $(TRIAL_VIEWS)/$(DESIGN)_shift_slow.lib
TRIAL_MODEL_shift_fast ?= $(TRIAL_VIEWS)/$(DESIGN)_shift_fast.lib
TRIAL_FUNC_MODELS := $(sort $(foreach grade,$(TRIAL_GRADES),$(foreach corner,$(TRIAL_CORNERS),$(TRIAL_MODEL_func_$(grade)_$(corner)))))

# timing sessions as mode:grade:period:corner:model
TRIAL_TIMING := $(if $(filter func,$(TRIAL_MODES)),$(foreach grade,$(TRIAL_GRADES),$(foreach corner,$(TRIAL_CORNERS),\
  func:$(grade):$(TRIAL_PERIOD_$(grade)):$(corner):$(TRIAL_MODEL_func_$(grade)_$(corner))))) \
  $(if $(filter shift,$(TRIAL_MODES)),$(foreach corner,$(TRIAL_CORNERS),shift:::$(corner):$(TRIAL_MODEL_shift_$(corner))))

# sign-off runs of each grade's level, whose port paths are printed beside the trial's
TRIAL_SIGNOFF_118mhz ?= $(SIGNOFF_OUT)
TRIAL_SIGNOFF_148p5mhz ?= $(GRADE_SIGNOFF_OUT)

TRIAL_ENV = TRIAL_VIEWS=$(abspath $(TRIAL_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) \
  TRIAL_MARGIN=$(TRIAL_MARGIN) TRIAL_HALO=$(TRIAL_HALO) TRIAL_STRAP_PITCH=$(TRIAL_STRAP_PITCH) \
  TRIAL_STRAP_WIDTH=$(TRIAL_STRAP_WIDTH) TRIAL_STRAP_OVERLAP=$(TRIAL_STRAP_OVERLAP)

.PHONY: trial trial-grid-fault

# top netlist and floorplan with grid, then each check; every step runs that its inputs allow,
# and the target fails if any step failed
trial:
	@test -d $(TRIAL_VIEWS) || { echo "no hand-off folder $(TRIAL_VIEWS): make handoff, or set TRIAL_VIEWS"; exit 1; }
	rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/reports
	@failed=""; \
	step() { name=$$1; shift; \
	  if "$$@" > $(TRIAL_DIR)/$$name.log 2>&1; then echo "PASS $$name"; \
	  else echo "FAIL $$name (log $(TRIAL_DIR)/$$name.log)"; grep -h '^FAIL\|^views disagree\|^  [^ ].*: \|^\[ERROR\|^Error' $(TRIAL_DIR)/$$name.log | head -12; \
	    failed="$$failed $$name"; return 1; fi; }; \
	env_run() { env $(TRIAL_ENV) TRIAL_DIR=$(abspath $(TRIAL_DIR)) "$$@"; }; \
	if step netlist python3 flow/trial/top_netlist.py $(TRIAL_VIEWS)/$(DESIGN).lef $(TRIAL_FUNC_MODELS) \
	    $(TRIAL_MODEL_shift_slow) $(TRIAL_MODEL_shift_fast) $(TRIAL_DIR)/top.v && \
	  step floorplan env_run $(PNR) flow/trial/floorplan.tcl; then \
	  step grid env_run TRIAL_GRID_DB=$(abspath $(TRIAL_DIR))/1_floorplan.odb $(PNR) flow/trial/check_grid.tcl; \
	  step route env_run $(PNR) flow/trial/route.tcl; \
	  for corner in $(TRIAL_CLOCK_CORNERS); do \
	    step clock_$$corner env_run TRIAL_CORNER=$$corner TRIAL_GRADE=$(firstword $(TRIAL_GRADES)) \
	      $(PNR) flow/trial/clock_insertion.tcl; \
	  done; \
	  if [ -f $(TRIAL_DIR)/2_route.odb ]; then \
	    for session in $(TRIAL_TIMING); do \
	      fields=$$IFS; IFS=:; set -- $$session; IFS=$$fields; \
	      name=$$1$${2:+_$$2}_$$4; \
	      step timing_$$name env_run TRIAL_MODE=$$1 TRIAL_GRADE=$$2 TRIAL_PERIOD=$$3 \
	        TRIAL_CORNER=$$4 TRIAL_MODEL=$$5 $(PNR) flow/trial/timing.tcl; \
	    done; \
	  fi; \
	fi; \
	cat $(TRIAL_DIR)/reports/grid.txt $(TRIAL_DIR)/reports/route.txt 2>/dev/null; \
	[ -f $(TRIAL_DIR)/route.log ] && echo "pin_access_messages $$(grep -ciE 'access point|pin access|DRT-0073' $(TRIAL_DIR)/route.log)"; \
	for report in $(TRIAL_DIR)/reports/timing_*.txt; do [ -f $$report ] && { echo "$$(basename $$report .txt):"; sed 's/^/  /' $$report; }; done; \
	$(if $(filter func,$(TRIAL_MODES)),$(foreach grade,$(TRIAL_GRADES),\
	  ls $(TRIAL_DIR)/reports/ports_func_$(grade)_*.tsv > /dev/null 2>&1 && \
	  python3 flow/trial/port_slack.py $(TRIAL_DIR)/reports $(grade) $(TRIAL_SIGNOFF_$(grade));)) \
	if [ -n "$$failed" ]; then echo "TRIAL FAIL:$$failed"; exit 1; fi; \
	echo "TRIAL PASS"

# a grid without the west bridges of VDD must fail the strap count, and one without any VDD
# bridge the connectivity check too
trial-grid-fault:
	@for fault in 'VDD/west/*' 'VDD/*/*'; do \
	  folder=$(TRIAL_DIR)/fault_$$(echo $$fault | tr -c 'a-zA-Z0-9\n' _); rm -rf $$folder && mkdir -p $$folder; \
	  python3 flow/trial/top_netlist.py $(TRIAL_VIEWS)/$(DESIGN).lef $(TRIAL_FUNC_MODELS) $$folder/top.v > $$folder/netlist.log || exit 1; \
	  env $(TRIAL_ENV) TRIAL_DIR=$(abspath $$folder) TRIAL_DROP_BRIDGE="$$fault" $(PNR) flow/trial/floorplan.tcl > $$folder/floorplan.log 2>&1 \
	    || { tail -5 $$folder/floorplan.log; exit 1; }; \
	  if env $(TRIAL_ENV) TRIAL_DIR=$(abspath $$folder) TRIAL_GRID_DB=$(abspath $$folder)/1_floorplan.odb \
	      $(PNR) flow/trial/check_grid.tcl > $$folder/grid.log 2>&1; then \
	    echo "the grid without bridges $$fault passed the grid check"; exit 1; \
	  fi; \
	  echo "bridges $$fault left out: $$(grep -c '^FAIL grid' $$folder/grid.log) faults, first: $$(grep -m1 '^FAIL grid' $$folder/grid.log)"; \
	done

