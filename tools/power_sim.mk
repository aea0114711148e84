# workload activity of a netlist for the power estimate, one dump per grade
POWER_DIR := $(BUILD)/power
POWER_NETLIST ?= $(CI_FLOW_NETLIST)
POWER_PERIOD_func := 8.47
POWER_PERIOD_func_1080p120 := 6.734
POWER_PERIOD_func_radius3 := 8.47
POWER_SIM := $(SIM) --top espalier_shp_tb +define+FUNCTIONAL $(BENCH_DEFINES) -nospecify $(XCHECK_MODELS) \
  -v $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

$(STAMPS)/power_sim.sha: $(POWER_NETLIST) tb/espalier_shp_tb.sv tools/power_sim.mk FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^),$(shell poppy --version))

# The dump of one grade takes about a minute and 4 GB.
$(POWER_DIR)/workload_%.vcd: $(STAMPS)/power_sim.sha
	@mkdir -p $(POWER_DIR)
	$(POWER_SIM) $(POWER_NETLIST) tb/espalier_shp_tb.sv +test=workload +cases=$(CASES) \
	  +period_ns=$(POWER_PERIOD_$*) -vcd $@.part > $(POWER_DIR)/workload_$*.log 2>&1 \
	  || { tail -25 $(POWER_DIR)/workload_$*.log; exit 1; }
	grep -x 'BENCH PASS' $(POWER_DIR)/workload_$*.log
	mv $@.part $@

# kept, so that another stage's estimate does not run the simulation again
.SECONDARY: $(foreach grade,func func_1080p120 func_radius3,$(POWER_DIR)/workload_$(grade).vcd)
