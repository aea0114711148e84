# mutants that outlive every bench run, each proved against the committed RTL
SURVIVORS_DIR := $(BUILD)/survivors
SURVIVOR_PATCHES_espalier_shp := tests/mutants/linebuf_done_address.patch
SURVIVOR_PATCHES_espalier_shp_radius3 := tests/mutants/window_column_max.patch

.PHONY: survivors survivors-fault
survivors:
	python3 tests/survivors.py $(SURVIVORS_DIR) equal $(SURVIVOR_PATCHES_$(DESIGN))

# a copy that writes every word one address too high must come out not equal
survivors-fault:
	python3 tests/survivors.py $(SURVIVORS_DIR)/fault differs tests/mutants/linebuf_address_off.patch
