# release 1.1 ECO: synthesis of the patched copy, which is the ECO level's reference netlist
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_EQUIV_DIR := $(ECO_DIR)/equivalence

.PHONY: eco1-synthesis eco1-equivalence

$(ECO_STAMPS)/synthesis.sha: $(ECO_SRC)/applied $(SDC_FILES) tools/synthesis.tcl tools/eco1.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE $(ECO_SRC)/applied,$^) $(ECO_RTL_FILES),$(shell gatesyn --version))

$(ECO_NETLIST) $(ECO_SYNTH_DIR)/reference.v &: $(ECO_STAMPS)/synthesis.sha
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	gatesyn tools/synthesis.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synthesis.log; exit 1; }
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(ECO_SYNTH_DIR)/reference_findings.txt -o $(ECO_SYNTH_DIR)/reference.v $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/reference.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synthesis.log || true

eco1-synthesis: $(ECO_NETLIST)

# equivalence of the ECO's routed netlist with the patched RTL, run as for the CI netlist
$(ECO_STAMPS)/equivalence.sha: $(ECO_FINAL_NETLIST) $(ECO_SYNTH_DIR)/reference.v tools/drop_ports.py tools/eco1.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell eqcheck --version))

$(ECO_EQUIV_DIR)/passed: $(ECO_STAMPS)/equivalence.sha
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	cp $(ECO_SYNTH_DIR)/reference.v $(ECO_SYNTH_DIR)/reference.v.boxes $(ECO_EQUIV_DIR)/inputs/
	python3 tools/drop_ports.py $(ECO_FINAL_NETLIST) $(ECO_EQUIV_DIR)/inputs/netlist.v $(DESIGN) scan_out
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
	  echo "threads: 4"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; } > $(ECO_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	tail -5 $(ECO_EQUIV_DIR)/run.log
	touch $@

eco1-equivalence: $(ECO_EQUIV_DIR)/passed
