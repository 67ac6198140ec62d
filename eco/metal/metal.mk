# ====================================================================
# metal.mk
# Metal-only revision on the routed base
# ====================================================================

METAL_NAME        = $(DESIGN_NAME)_metal
METAL_B           = $(BUILD)/$(METAL_NAME)
METAL_LOGS        = $(METAL_B)/logs
METAL_SRC         = $(METAL_B)/src
METAL_DESIGN      = eco/metal/design.json
METAL_PATCHES     = eco/metal/rtl.patch eco/metal/bench.patch eco/metal/model.patch
METAL_SIGNOFF_CFG = signoff/$(METAL_NAME).toml

METAL_RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

.PHONY: metal-sources metal-synth

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

# The frozen RTL, testbench and model are copied and patched, so that
# the base still builds from its own files.
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(METAL_PATCHES) $(RTL_FILES) tb/tb_bauru_cls.sv model/cls_model.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > /dev/null; \
	done
	touch $@
