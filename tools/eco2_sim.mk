# four-state check of the control outputs after both resets, on the patched copy of release 2.1
XCHECK_ECO2_DIR := $(ECO_DIR)/xcheck
XCHECK_ECO2_SIM := $(SIM) --top xcheck_tb +define+FUNCTIONAL -nospecify $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ECO2_NETLIST := $(ECO_LAYOUT)/final.v

.PHONY: xcheck-eco2 xcheck-eco2-fault xcheck-netlist-eco2 xcheck-netlist-eco2-fault scan-shift-eco2 scan-shift-eco2-fault
xcheck-eco2: $(XCHECK_ECO2_DIR)/passed

$(ECO_STAMPS)/xcheck.sha: $(ECO_SRC)/applied $(ECO_RTL_FILES) tools/eco2_sim.mk FORCE
	@$(call content_stamp,$@,$(ECO_RTL_FILES) $(ECO_SRC)/tb/xcheck_tb.sv tools/eco2_sim.mk,$(shell poppy --version))

$(XCHECK_ECO2_DIR)/passed: $(ECO_STAMPS)/xcheck.sha
	rm -rf $(XCHECK_ECO2_DIR) && mkdir -p $(XCHECK_ECO2_DIR)
	$(XCHECK_ECO2_SIM) $(ECO_RTL_FILES) $(ECO_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO2_DIR)/xcheck.log 2>&1 \
	  || { tail -25 $(XCHECK_ECO2_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_ECO2_DIR)/xcheck.log
	touch $@

# valid_q now gates both flags as well as driving TVALID, so a copy whose valid_q has lost
# its asynchronous clear must fail
xcheck-eco2-fault: $(ECO_SRC)/applied
	rm -rf $(XCHECK_ECO2_DIR)/fault && mkdir -p $(XCHECK_ECO2_DIR)/fault
	sed "s/valid_q <= 1'b0;/valid_q <= valid_q;/" $(ECO_SRC)/rtl/stream_out.sv > $(XCHECK_ECO2_DIR)/fault/stream_out.sv
	grep -q 'valid_q <= valid_q;' $(XCHECK_ECO2_DIR)/fault/stream_out.sv
	if $(XCHECK_ECO2_SIM) $(patsubst $(ECO_SRC)/rtl/stream_out.sv,$(XCHECK_ECO2_DIR)/fault/stream_out.sv,$(ECO_RTL_FILES)) \
	  $(ECO_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO2_DIR)/fault/valid_no_reset.log 2>&1; then \
	  echo "the RTL without the valid_q reset passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK ERROR' $(XCHECK_ECO2_DIR)/fault/valid_no_reset.log
	grep -m1 'XCHECK FAIL' $(XCHECK_ECO2_DIR)/fault/valid_no_reset.log

# the same check on the ECO's routed netlist, with the kit's cell models
XCHECK_ECO2_NETLIST_DIR := $(ECO_DIR)/xcheck_netlist

xcheck-netlist-eco2: $(XCHECK_ECO2_NETLIST_DIR)/passed

$(ECO_STAMPS)/xcheck_netlist.sha: $(ECO2_NETLIST) $(ECO_SRC)/applied tools/eco2_sim.mk FORCE
	@$(call content_stamp,$@,$(ECO2_NETLIST) $(ECO_SRC)/tb/xcheck_tb.sv tools/eco2_sim.mk,$(shell poppy --version))

$(XCHECK_ECO2_NETLIST_DIR)/passed: $(ECO_STAMPS)/xcheck_netlist.sha
	rm -rf $(XCHECK_ECO2_NETLIST_DIR) && mkdir -p $(XCHECK_ECO2_NETLIST_DIR)
	$(XCHECK_ECO2_SIM) $(ECO2_NETLIST) $(ECO_SRC)/tb/xcheck_tb.sv > $(XCHECK_ECO2_NETLIST_DIR)/xcheck.log 2>&1 \
	  || { tail -25 $(XCHECK_ECO2_NETLIST_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_ECO2_NETLIST_DIR)/xcheck.log
	touch $@

# a copy of the ECO's netlist whose registers never see reset must fail it
xcheck-netlist-eco2-fault: $(ECO2_NETLIST) $(ECO_SRC)/applied
	rm -rf $(XCHECK_ECO2_NETLIST_DIR)/fault && mkdir -p $(XCHECK_ECO2_NETLIST_DIR)/fault
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" $(ECO2_NETLIST) > $(XCHECK_ECO2_NETLIST_DIR)/fault/no_reset.v
	grep -q "RESET_B(1'b1)" $(XCHECK_ECO2_NETLIST_DIR)/fault/no_reset.v
	if $(XCHECK_ECO2_SIM) $(XCHECK_ECO2_NETLIST_DIR)/fault/no_reset.v $(ECO_SRC)/tb/xcheck_tb.sv \
	  > $(XCHECK_ECO2_NETLIST_DIR)/fault/no_reset.log 2>&1; then \
	  echo "the ECO netlist without resets passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK FAIL' $(XCHECK_ECO2_NETLIST_DIR)/fault/no_reset.log

# scan shift through every chain of the ECO's routed netlist, by release 2.0's chain report
ECO2_SCAN_DIR := $(ECO_DIR)/scan_shift
ECO2_CHAINS := $(ECO_LAYOUT)/scan_chains.tsv
ECO2_SCAN_SIM := $(SIM) --top scan_shift_tb +define+FUNCTIONAL -nospecify +incdir+$(ECO2_SCAN_DIR) $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

scan-shift-eco2: $(ECO2_SCAN_DIR)/passed

$(ECO_STAMPS)/scan_shift.sha: $(ECO2_NETLIST) $(ECO2_CHAINS) tb/scan_shift_tb.sv tests/scan_chains.py tools/eco2_sim.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

$(ECO2_SCAN_DIR)/passed: $(ECO_STAMPS)/scan_shift.sha
	rm -rf $(ECO2_SCAN_DIR) && mkdir -p $(ECO2_SCAN_DIR)
	python3 tests/scan_chains.py $(ECO2_CHAINS) $(ECO2_NETLIST) $(ECO2_SCAN_DIR)/scan_chains.svh
	$(ECO2_SCAN_SIM) $(ECO2_NETLIST) tb/scan_shift_tb.sv > $(ECO2_SCAN_DIR)/scan_shift.log 2>&1 \
	  || { tail -25 $(ECO2_SCAN_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN SHIFT PASS' $(ECO2_SCAN_DIR)/scan_shift.log
	touch $@

# The output register of TUSER now also drives a spare gate of the ECO, so the faults cut the
# chain at that flop, or drop it from the chain.
scan-shift-eco2-fault: $(ECO2_SCAN_DIR)/passed tests/break_scan_chain.py
	place=$$(awk -F'\t' '$$3 ~ /^u_stream_out\.beat_q\\\[20\\\]/ { print $$1, $$2 }' $(ECO2_CHAINS)); \
	test -n "$$place" || { echo "no beat_q[20] flop in $(ECO2_CHAINS)"; exit 1; }; \
	for fault in cut swap; do \
	  python3 tests/break_scan_chain.py $(ECO2_CHAINS) $(ECO2_NETLIST) $(ECO2_SCAN_DIR)/$$fault.v $$fault $$place; \
	  if $(ECO2_SCAN_SIM) $(ECO2_SCAN_DIR)/$$fault.v tb/scan_shift_tb.sv > $(ECO2_SCAN_DIR)/$$fault.log 2>&1; then \
	    echo "the ECO netlist with a $$fault passed the scan shift check"; exit 1; \
	  fi; \
	  grep '^SCAN SHIFT FAIL' $(ECO2_SCAN_DIR)/$$fault.log || { tail -25 $(ECO2_SCAN_DIR)/$$fault.log; exit 1; }; \
	done
