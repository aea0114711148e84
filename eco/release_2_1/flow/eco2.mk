# release 2.1: a metal-only ECO on the routed database of release 2.0
ECO_DIR := $(BUILD)/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_JSON := eco/espalier_shp_eco2.json
ECO_CONFIG := signoff/espalier_shp_eco2.toml
ECO_GRADE_CONFIG := signoff/espalier_shp_1080p120_eco2.toml
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/eco2
ECO_GRADE_SIGNOFF_OUT ?= $(BUILD)/signoff/eco2_1080p120
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) tests/gen_cases.py

.PHONY: eco-source function-eco2

# the locked tree copied and patched, with the bench cases written by the patched generator;
# the copy is rebuilt whenever a source or a patch changes
$(ECO_STAMPS)/source.sha: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/gen_cases.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out tests/cases > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

eco-source: $(ECO_SRC)/applied

function-eco2: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function_eco2
	signoff run $(ECO_GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function_eco2_1080p120

# the ECO on the routed database of release 2.0
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_START_DB := $(LAYOUT_DIR)/final.odb
ECO_COMMON := $(BACKEND_COMMON) flow/eco2_setup.tcl
ECO_ENV := LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DB=$(ECO_START_DB) ECO_TERMS=$(ECO_LAYOUT)/terms.tsv
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v
ECO_FINAL_SPEFS := $(ECO_LAYOUT)/final_slow.spef $(ECO_LAYOUT)/final_fast.spef
ECO_SPARES := $(ECO_LAYOUT)/spares_used.tsv
ECO_PORTS := $(ECO_LAYOUT)/reports/ports.txt
START_PORTS := $(ECO_LAYOUT)/reports/ports_2_0.txt
SLOW_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco2 eco2-layout eco2-ports eco2-start-check

# release 2.0's final DEF, which the ECO starts from, is the released one byte for byte
RELEASE_2_0_DEF_SHA256 := dd99a24424ba5ae561eb34df894de9a963a2ed7bdbc78cbcff99baa6d193636a
eco2-start-check: $(FINAL_DEF)
	@echo "$(RELEASE_2_0_DEF_SHA256)  $(FINAL_DEF)" | sha256sum --check --quiet \
	  && echo "PASS release 2.0 final DEF: sha256 $(RELEASE_2_0_DEF_SHA256)" \
	  || { echo "FAIL release 2.0 final DEF is not the released one: $$(sha256sum $(FINAL_DEF))"; exit 1; }

# decode terms of the register file, found by their function in release 2.0's netlist
$(ECO_STAMPS)/terms.sha: $(FINAL_NETLIST) flow/eco2_terms.py FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_LAYOUT)/terms.tsv: $(ECO_STAMPS)/terms.sha
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco2_terms.py $(FINAL_NETLIST) $(SLOW_CELL_LIB) $@ > $(ECO_LOGS)/terms.log 2>&1 \
	  || { cat $(ECO_LOGS)/terms.log; exit 1; }

# one stage: its name, its script and the files it reads
define eco_stage
$(ECO_STAMPS)/$(1).sha: flow/$(2).tcl $(ECO_COMMON) $(3) FORCE
	@$$(call content_stamp,$$@,$$(filter-out FORCE,$$^))

$(ECO_LAYOUT)/$(1).odb: $(ECO_STAMPS)/$(1).sha
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) $$(PNR) flow/$(2).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,1_connect,eco2_connect,$(ECO_START_DB) $(ECO_LAYOUT)/terms.tsv))
$(eval $(call eco_stage,2_route,eco2_route,$(ECO_LAYOUT)/1_connect.odb))
$(eval $(call eco_stage,final,eco2_final,$(ECO_LAYOUT)/2_route.odb))

$(ECO_SPARES) $(ECO_LAYOUT)/1_connect.def: $(ECO_LAYOUT)/1_connect.odb ;
$(ECO_LAYOUT)/2_route.def: $(ECO_LAYOUT)/2_route.odb ;
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_LAYOUT)/final.odb ;

# chains and slices are release 2.0's, which the ECO keeps
$(ECO_LAYOUT)/scan_chains.tsv: $(LAYOUT_DIR)/scan_chains.tsv
	@mkdir -p $(ECO_LAYOUT)
	cp $< $@

$(ECO_LAYOUT)/slices.tsv: $(LAYOUT_DIR)/slices.tsv
	@mkdir -p $(ECO_LAYOUT)
	cp $< $@

# parasitics as sign-off extracts them
$(ECO_STAMPS)/final_spef.sha: $(ECO_LAYOUT)/final.odb flow/extract.tcl $(LAYOUT_COMMON) $(EXTRACTION_RULES) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^) $(ECO_FINAL_DEF))

$(ECO_FINAL_SPEFS) &: $(ECO_STAMPS)/final_spef.sha
	LAYOUT_DIR=$(ECO_LAYOUT) EXTRACT_STAGE=final $(OPENROAD) -no_init -no_splash -exit -threads 4 flow/extract.tcl \
	  > $(ECO_LOGS)/final_spef.log 2>&1 || { tail -20 $(ECO_LOGS)/final_spef.log; exit 1; }

$(ECO_STAMPS)/gds.sha: $(ECO_FINAL_DEF) flow/gds.py FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_FINAL_GDS): $(ECO_STAMPS)/gds.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(abspath $(ECO_FINAL_DEF)) -rd gds_file=$(abspath $@) \
	  -rd platform=$(PLATFORM_DIR) -rd kit=$(KIT_REFS) -rd sram=RM_IHPSG13_1P_512x64_c2_bm_bist \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# slack of the flags and of m_axis_tvalid at both grades, before and after the ECO
$(ECO_STAMPS)/ports.sha: $(ECO_LAYOUT)/final.odb $(ECO_FINAL_SPEFS) flow/eco2_ports.tcl $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(ECO_PORTS): $(ECO_STAMPS)/ports.sha
	LAYOUT_DIR=$(ECO_LAYOUT) PORT_REPORT=$@ $(PNR) flow/eco2_ports.tcl > $(ECO_LOGS)/ports.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/ports.log; exit 1; }

$(ECO_STAMPS)/start_ports.sha: $(LAYOUT_DIR)/final.odb $(call stage_spefs,final) flow/eco2_ports.tcl $(BACKEND_COMMON) $(TIMING_INPUTS) FORCE
	@$(call content_stamp,$@,$(filter-out FORCE,$^))

$(START_PORTS): $(ECO_STAMPS)/start_ports.sha
	@mkdir -p $(ECO_LOGS) $(ECO_LAYOUT)/reports
	LAYOUT_DIR=$(LAYOUT_DIR) PORT_REPORT=$@ $(PNR) flow/eco2_ports.tcl > $(ECO_LOGS)/ports_2_0.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/ports_2_0.log; exit 1; }

eco2-ports: $(START_PORTS) $(ECO_PORTS)
	paste $(START_PORTS) $(ECO_PORTS) | awk 'NR == 1 { print "grade     port           2.0 setup  2.1 setup  2.0 hold  2.1 hold"; next } \
	  { printf "%-9s %-14s %9.3f  %9.3f %9.3f %9.3f\n", $$1, $$2, $$3, $$7, $$4, $$8 }' | tee $(ECO_LAYOUT)/reports/ports_compare.txt

eco2-layout: eco2-start-check $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_SPEFS) $(ECO_SPARES) \
  $(ECO_LAYOUT)/scan_chains.tsv $(ECO_LAYOUT)/slices.tsv

eco2: eco2-layout eco2-ports
