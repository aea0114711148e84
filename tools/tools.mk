KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# place and route, simulation
PNR := laypnr -no_init -no_splash -exit -threads 4
SIM := poppy sim --threads 4

# synthesis
$(STAMPS)/synthesis.sha: $(RTL_FILES) $(SDC_FILES) tools/synthesis.tcl tools/tools.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell gatesyn --version) $(DESIGN) $(SDC))

$(NETLIST) $(SYNTH_DIR)/reference.v &: $(STAMPS)/synthesis.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	gatesyn tools/synthesis.tcl $(SYNTH_DIR) $(DESIGN) $(SDC) $(RTL_FILES) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference_findings.txt -o $(SYNTH_DIR)/reference.v $(RTL_FILES) \
	  > $(SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(SYNTH_DIR)/reference.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synthesis.log || true

# equivalence of the last netlist of the CI flow
.PHONY: eqcheck
eqcheck: equivalence

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below; scan outputs are taken off both sides
# and scan_en is held low, so the chains themselves are not compared
$(STAMPS)/equivalence.sha: $(CI_FLOW_NETLIST) $(NETLIST) $(SYNTH_DIR)/reference.v tools/drop_ports.py tools/tools.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell eqcheck --version))

$(EQUIV_DIR)/passed: $(STAMPS)/equivalence.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/inputs/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	python3 tools/drop_ports.py $(CI_FLOW_NETLIST) $(EQUIV_DIR)/inputs/netlist.v $(DESIGN) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(foreach lib,$(SLOW_LIBS),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	tail -5 $(EQUIV_DIR)/run.log
	touch $@

# four-state check of the control outputs after both resets
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_MODELS := $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/passed

$(STAMPS)/xcheck.sha: $(RTL_FILES) tb/xcheck_tb.sv tools/tools.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

$(XCHECK_DIR)/passed: $(STAMPS)/xcheck.sha
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	$(SIM) --top xcheck_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify $(XCHECK_MODELS) \
	  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(RTL_FILES) tb/xcheck_tb.sv \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -25 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log
	touch $@

# valid_q drives TVALID and gates both flags, so a copy whose valid_q has lost its
# asynchronous clear must fail, and so must a copy that refuses REVISION
.PHONY: xcheck-fault
xcheck-fault: $(RTL_FILES) tb/xcheck_tb.sv
	rm -rf $(XCHECK_DIR)/fault && mkdir -p $(XCHECK_DIR)/fault
	sed "s/valid_q <= 1'b0;/valid_q <= valid_q;/" rtl/stream_out.sv > $(XCHECK_DIR)/fault/stream_out.sv
	grep -q 'valid_q <= valid_q;' $(XCHECK_DIR)/fault/stream_out.sv
	if $(SIM) --top xcheck_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify $(XCHECK_MODELS) \
	  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(patsubst rtl/stream_out.sv,$(XCHECK_DIR)/fault/stream_out.sv,$(RTL_FILES)) tb/xcheck_tb.sv \
	  > $(XCHECK_DIR)/fault/valid_no_reset.log 2>&1; then \
	  echo "the RTL without the valid_q reset passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK FAIL' $(XCHECK_DIR)/fault/valid_no_reset.log
	sed -e 's/ | select_revision//' -e '/ADDR_REVISION: read_value/d' rtl/regfile.sv > $(XCHECK_DIR)/fault/regfile.sv
	! grep -q 'ADDR_REVISION:' $(XCHECK_DIR)/fault/regfile.sv
	if $(SIM) --top xcheck_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify $(XCHECK_MODELS) \
	  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(patsubst rtl/regfile.sv,$(XCHECK_DIR)/fault/regfile.sv,$(RTL_FILES)) tb/xcheck_tb.sv \
	  > $(XCHECK_DIR)/fault/revision_refused.log 2>&1; then \
	  echo "the RTL without REVISION passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK FAIL' $(XCHECK_DIR)/fault/revision_refused.log

# the same check on the routed netlist, with the kit's cell models
XCHECK_NETLIST_DIR := $(BUILD)/xcheck_netlist
XCHECK_NETLIST_SIM := $(SIM) --top xcheck_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: xcheck-netlist xcheck-netlist-fault
xcheck-netlist: $(XCHECK_NETLIST_DIR)/passed

$(STAMPS)/xcheck_netlist.sha: $(FINAL_NETLIST) tb/xcheck_tb.sv tools/tools.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

$(XCHECK_NETLIST_DIR)/passed: $(STAMPS)/xcheck_netlist.sha
	rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)
	$(XCHECK_NETLIST_SIM) $(FINAL_NETLIST) tb/xcheck_tb.sv > $(XCHECK_NETLIST_DIR)/xcheck.log 2>&1 \
	  || { tail -25 $(XCHECK_NETLIST_DIR)/xcheck.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_NETLIST_DIR)/xcheck.log
	touch $@

# a copy of the routed netlist whose registers never see reset must fail it
xcheck-netlist-fault: $(FINAL_NETLIST)
	mkdir -p $(XCHECK_NETLIST_DIR)/fault
	sed "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/g" $(FINAL_NETLIST) > $(XCHECK_NETLIST_DIR)/fault/no_reset.v
	grep -q "RESET_B(1'b1)" $(XCHECK_NETLIST_DIR)/fault/no_reset.v
	if $(XCHECK_NETLIST_SIM) $(XCHECK_NETLIST_DIR)/fault/no_reset.v tb/xcheck_tb.sv \
	  > $(XCHECK_NETLIST_DIR)/fault/no_reset.log 2>&1; then \
	  echo "the netlist without resets passed the four-state check"; exit 1; \
	fi
	grep -m1 'XCHECK FAIL' $(XCHECK_NETLIST_DIR)/fault/no_reset.log

# scan shift through every chain of the routed netlist, or of the placed one before routing
SCAN_DIR := $(BUILD)/scan_shift
SCAN_REPORT := $(LAYOUT_DIR)/scan_chains.tsv
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(CI_FLOW_NETLIST))
SCAN_SIM := $(SIM) --top scan_shift_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify +incdir+$(SCAN_DIR) $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-shift scan-shift-fault
scan-shift: $(SCAN_DIR)/passed

$(STAMPS)/scan_shift.sha: $(SCAN_NETLIST) $(SCAN_REPORT) tb/scan_shift_tb.sv tests/scan_chains.py tools/tools.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

$(SCAN_DIR)/passed: $(STAMPS)/scan_shift.sha
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 tests/scan_chains.py $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh
	$(SCAN_SIM) $(SCAN_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/scan_shift.log 2>&1 \
	  || { tail -25 $(SCAN_DIR)/scan_shift.log; exit 1; }
	grep '^SCAN SHIFT PASS' $(SCAN_DIR)/scan_shift.log
	touch $@

# a cut chain and a chain one flop short must both fail the shift check
scan-shift-fault: $(SCAN_DIR)/passed tests/break_scan_chain.py
	for fault in cut swap; do \
	  python3 tests/break_scan_chain.py $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_DIR)/$$fault.v $$fault; \
	  if $(SCAN_SIM) $(SCAN_DIR)/$$fault.v tb/scan_shift_tb.sv > $(SCAN_DIR)/$$fault.log 2>&1; then \
	    echo "the netlist with a $$fault passed the scan shift check"; exit 1; \
	  fi; \
	  grep '^SCAN SHIFT FAIL' $(SCAN_DIR)/$$fault.log || { tail -25 $(SCAN_DIR)/$$fault.log; exit 1; }; \
	done
