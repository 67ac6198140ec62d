# ====================================================================
# masks.mk
# Mask layers of the metal revision against the base
# ====================================================================

# The paths below are prerequisites, which make expands as it reads
# them, so the build folder is named here too.
BUILD              ?= build
MASKS_BASE_GDS     ?= $(BUILD)/$(DESIGN_NAME)/$(DESIGN_NAME).gds
MASKS_REVISION_B   ?= $(BUILD)/$(DESIGN_NAME)_metal
MASKS_REVISION_GDS ?= $(MASKS_REVISION_B)/$(DESIGN_NAME)_metal.gds
MASKS_TABLE         = $(MASKS_REVISION_B)/masks.rst
MASKS_LOGS          = $(MASKS_REVISION_B)/logs
MASKS_CASES         = $(MASKS_REVISION_B)/masks_cases
MASKS_CHECK         = $(KLAYOUT_PY) scripts/gds_masks.py --top $(DESIGN_NAME) --base $(MASKS_BASE_GDS)

.PHONY: metal-masks metal-masks-bad metal-masks-wire

# --------------------------------------------------------------------
# Layer comparison
# --------------------------------------------------------------------

# Only wiring may differ. Exit 1 names the front-end layers that do.
metal-masks: $(MASKS_BASE_GDS) $(MASKS_REVISION_GDS)
	mkdir -p $(MASKS_LOGS)
	$(MASKS_CHECK) --revision $(MASKS_REVISION_GDS) --out $(MASKS_TABLE) | tee $(MASKS_LOGS)/masks.log

# A copy of the revision with its first standard cell moved by one site
# must fail on that cell's active layer.
metal-masks-bad: $(MASKS_BASE_GDS) $(MASKS_REVISION_GDS)
	mkdir -p $(MASKS_LOGS) $(MASKS_CASES)
	$(KLAYOUT_PY) tests/cases/gds_move_one.py --gds $(MASKS_REVISION_GDS) --top $(DESIGN_NAME) \
	  --out $(MASKS_CASES)/moved_one.gds
	status=0; $(MASKS_CHECK) --revision $(MASKS_CASES)/moved_one.gds > $(MASKS_LOGS)/masks_bad.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^FAIL Activ\.drawing 1/0 front end' $(MASKS_LOGS)/masks_bad.log
	rm -f $(MASKS_CASES)/moved_one.gds
	@echo "metal-masks-bad: failed as expected"

# A copy with one more Metal2 wire must pass and show Metal2.
metal-masks-wire: $(MASKS_BASE_GDS) $(MASKS_REVISION_GDS)
	mkdir -p $(MASKS_LOGS) $(MASKS_CASES)
	$(KLAYOUT_PY) tests/cases/gds_add_wire.py --gds $(MASKS_REVISION_GDS) --top $(DESIGN_NAME) --layer 10/0 \
	  --out $(MASKS_CASES)/metal2_wire.gds
	$(MASKS_CHECK) --revision $(MASKS_CASES)/metal2_wire.gds > $(MASKS_LOGS)/masks_wire.log 2>&1
	grep -Eq '^Metal2\.drawing +10/0 +back end +DIFFERS' $(MASKS_LOGS)/masks_wire.log
	rm -f $(MASKS_CASES)/metal2_wire.gds
	@echo "metal-masks-wire: passed with Metal2 changed"
