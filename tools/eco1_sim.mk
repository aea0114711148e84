# four-state check of the control outputs after both resets, on the release 1.1 sources
XCHECK_ECO1_DIR := $(ECO_DIR)/xcheck
XCHECK_ECO1_SRC := $(ECO_SRC)
XCHECK_ECO1_RTL := $(ECO_RTL_FILES)
XCHECK_ECO1_SIM = $(SIM) --top xcheck_tb +define+FUNCTIONAL -nospecify $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck-eco1 xcheck-eco1-fault
xcheck-eco1: $(XCHECK_ECO1_DIR)/passed

$(ECO_STAMPS)/xcheck.sha: $(XCHECK_ECO1_SRC)/applied $(XCHECK_ECO1_RTL) tools/eco1_sim.mk FORCE
	@$(call content_stamp,$@,$(XCHECK_ECO1_RTL) $(XCHECK_ECO1_SRC)/tb/xcheck_tb.sv tools/eco1_sim.mk,$(shell poppy --version))

$(XCHECK_ECO1_DIR)/passed: $(ECO_STAMPS)/xcheck.sha
	rm -rf $(XCHECK_ECO1_DIR) && mkdir -p $(XCHECK_ECO1_DIR)
	$(XCHECK_ECO1_SIM) $(XCHECK_ECO1_RTL) $(XCHECK_ECO1_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO1_DIR)/xcheck.log 2>&1 \
	  || { tail -25 $(XCHECK_ECO1_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_ECO1_DIR)/xcheck.log
	touch $@

# a copy whose MODE register has lost its presetn reset must fail it
xcheck-eco1-fault: $(XCHECK_ECO1_SRC)/applied
	rm -rf $(XCHECK_ECO1_DIR)/fault && mkdir -p $(XCHECK_ECO1_DIR)/fault
	sed "s/staged_bypass <= 1'b0;/staged_bypass <= staged_bypass;/" $(XCHECK_ECO1_SRC)/rtl/regfile.sv \
	  > $(XCHECK_ECO1_DIR)/fault/regfile.sv
	grep -q 'staged_bypass <= staged_bypass;' $(XCHECK_ECO1_DIR)/fault/regfile.sv
	if $(XCHECK_ECO1_SIM) $(patsubst $(XCHECK_ECO1_SRC)/rtl/regfile.sv,$(XCHECK_ECO1_DIR)/fault/regfile.sv,$(XCHECK_ECO1_RTL)) \
	  $(XCHECK_ECO1_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO1_DIR)/fault/mode_no_reset.log 2>&1; then \
	  echo "the RTL without the MODE reset passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK FAIL' $(XCHECK_ECO1_DIR)/fault/mode_no_reset.log

# the same check on the ECO's routed netlist, with the kit's cell models
XCHECK_ECO1_NETLIST_DIR := $(ECO_DIR)/xcheck_netlist

.PHONY: xcheck-netlist-eco1
xcheck-netlist-eco1: $(XCHECK_ECO1_NETLIST_DIR)/passed

$(ECO_STAMPS)/xcheck_netlist.sha: $(ECO_FINAL_NETLIST) $(ECO_SRC)/applied tools/eco1_sim.mk FORCE
	@$(call content_stamp,$@,$(ECO_FINAL_NETLIST) $(ECO_SRC)/tb/xcheck_tb.sv tools/eco1_sim.mk,$(shell poppy --version))

$(XCHECK_ECO1_NETLIST_DIR)/passed: $(ECO_STAMPS)/xcheck_netlist.sha
	rm -rf $(XCHECK_ECO1_NETLIST_DIR) && mkdir -p $(XCHECK_ECO1_NETLIST_DIR)
	$(XCHECK_ECO1_SIM) $(ECO_FINAL_NETLIST) $(ECO_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO1_NETLIST_DIR)/xcheck.log 2>&1 \
	  || { tail -25 $(XCHECK_ECO1_NETLIST_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_ECO1_NETLIST_DIR)/xcheck.log
	touch $@

# scan shift through every chain of the ECO's routed netlist, by the ECO's own chain report
ECO_SCAN_DIR := $(ECO_DIR)/scan_shift
ECO_SCAN_SIM := $(SIM) --top scan_shift_tb +define+FUNCTIONAL -nospecify +incdir+$(ECO_SCAN_DIR) $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-shift-eco1 scan-shift-eco1-fault
scan-shift-eco1: $(ECO_SCAN_DIR)/passed

$(ECO_STAMPS)/scan_shift.sha: $(ECO_FINAL_NETLIST) $(ECO_CHAINS) tb/scan_shift_tb.sv tests/scan_chains.py tools/eco1_sim.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

$(ECO_SCAN_DIR)/passed: $(ECO_STAMPS)/scan_shift.sha
	rm -rf $(ECO_SCAN_DIR) && mkdir -p $(ECO_SCAN_DIR)
	python3 tests/scan_chains.py $(ECO_CHAINS) $(ECO_FINAL_NETLIST) $(ECO_SCAN_DIR)/scan_chains.svh
	$(ECO_SCAN_SIM) $(ECO_FINAL_NETLIST) tb/scan_shift_tb.sv > $(ECO_SCAN_DIR)/scan_shift.log 2>&1 \
	  || { tail -25 $(ECO_SCAN_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN SHIFT PASS' $(ECO_SCAN_DIR)/scan_shift.log
	touch $@

# the ECO's netlist with the MODE flop cut from its chain, or dropped from it, must fail
scan-shift-eco1-fault: $(ECO_SCAN_DIR)/passed tests/break_scan_chain.py
	place=$$(awk -F'\t' '$$3 ~ /staged_bypass/ { print $$1, $$2 }' $(ECO_CHAINS)); test -n "$$place"; \
	for fault in cut swap; do \
	  python3 tests/break_scan_chain.py $(ECO_CHAINS) $(ECO_FINAL_NETLIST) $(ECO_SCAN_DIR)/$$fault.v $$fault $$place; \
	  if $(ECO_SCAN_SIM) $(ECO_SCAN_DIR)/$$fault.v tb/scan_shift_tb.sv > $(ECO_SCAN_DIR)/$$fault.log 2>&1; then \
	    echo "the ECO netlist with a $$fault passed the scan shift check"; exit 1; \
	  fi; \
	  grep '^SCAN SHIFT FAIL' $(ECO_SCAN_DIR)/$$fault.log || { tail -25 $(ECO_SCAN_DIR)/$$fault.log; exit 1; }; \
	done
