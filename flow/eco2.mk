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
