# trial integration of the block from its hand-off views, run by hand and not in CI:
#   make trial TRIAL_VIEWS=path/to/handoff
TRIAL_VIEWS ?= $(HANDOFF_DIR)
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_MARGIN ?= 300
TRIAL_HALO ?= 20
TRIAL_STRAP_PITCH ?= 60
TRIAL_STRAP_WIDTH ?= 2.2
TRIAL_STRAP_OVERLAP ?= 5
TRIAL_MODES ?= func shift
TRIAL_CORNERS := slow fast
TRIAL_CLOCK_CORNERS := slow typ fast
TRIAL_MODEL_func_slow ?= $(TRIAL_VIEWS)/$(DESIGN)_func_slow.lib
TRIAL_MODEL_func_fast ?= $(TRIAL_VIEWS)/$(DESIGN)_func_fast.lib
TRIAL_MODEL_shift_slow ?= $(TRIAL_VIEWS)/$(DESIGN)_shift_slow.lib
TRIAL_MODEL_shift_fast ?= $(TRIAL_VIEWS)/$(DESIGN)_shift_fast.lib
TRIAL_FUNC_MODELS := $(TRIAL_MODEL_func_slow) $(TRIAL_MODEL_func_fast)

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
	    step clock_$$corner env_run TRIAL_CORNER=$$corner $(PNR) flow/trial/clock_insertion.tcl; \
	  done; \
	  if [ -f $(TRIAL_DIR)/2_route.odb ]; then \
	    for mode in $(TRIAL_MODES); do for corner in $(TRIAL_CORNERS); do \
	      model=$$(case $$mode/$$corner in func/slow) echo $(TRIAL_MODEL_func_slow);; func/fast) echo $(TRIAL_MODEL_func_fast);; \
	        shift/slow) echo $(TRIAL_MODEL_shift_slow);; shift/fast) echo $(TRIAL_MODEL_shift_fast);; esac); \
	      step timing_$${mode}_$$corner env_run TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_MODEL=$$model \
	        $(PNR) flow/trial/timing.tcl; \
	    done; done; \
	  fi; \
	fi; \
	cat $(TRIAL_DIR)/reports/grid.txt $(TRIAL_DIR)/reports/route.txt 2>/dev/null; \
	[ -f $(TRIAL_DIR)/route.log ] && echo "pin_access_messages $$(grep -ciE 'access point|pin access|DRT-0073' $(TRIAL_DIR)/route.log)"; \
	for report in $(TRIAL_DIR)/reports/timing_*.txt; do [ -f $$report ] && { echo "$$(basename $$report .txt):"; sed 's/^/  /' $$report; }; done; \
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

