# ====================================================================
# eco.mk
# Late change revision on the routed base
# ====================================================================

# This file is read ahead of the Makefile's own build paths, which its
# targets need, so the base's routed stage is named here too.
BUILD            ?= build
ECO_NAME          = $(DESIGN_NAME)_eco
ECO_B             = $(BUILD)/$(ECO_NAME)
ECO_LOGS          = $(ECO_B)/logs
ECO_BASE          = $(BUILD)/$(DESIGN_NAME)/9_eco
ECO_SIGNOFF_CFG   = signoff/$(ECO_NAME).toml

# --------------------------------------------------------------------
# Record pins
# --------------------------------------------------------------------

# 21 Metal2 tracks between pins, over the output stage
RECORD_PIN_PITCH  = 10.08
RECORD_PIN_TRACK  = 0.48
RECORD_PIN_REGION = output_stage

.PHONY: eco-revision eco-picture eco-timing eco-gds eco-equivalence eco-equivalence-bad eco-disturbed eco-disturbed-bad \
        eco-signoff-part

# --------------------------------------------------------------------
# Stage key
# --------------------------------------------------------------------

# The revision runs again when the base's routed DEF, the ECO's own
# files or the routing settings that it reads change.
KEY_revision      = $(call hash_files,$(ECO_BASE).def eco/revision.tcl eco/record_pins.py eco/func.sdc eco/eco.mk \
                      flow/common.tcl flow/views.tcl flow/route.mk $(ECO_REPAIR_HOOK)) \
                    $(call settings,Kit views) $(call settings,Floorplan) $(call settings,Placement) \
                    $(call settings,Clock tree and routing) $(call section,tools/tools.mk,Layout step)

$(ECO_B)/revision.key: $(ECO_BASE).odb FORCE
	@mkdir -p $(ECO_LOGS)
	@key='$(call hash_text,$(KEY_revision))'; \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$key" ]; then echo "$$key" > $@; fi

# --------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------

eco-revision: $(ECO_B)/revision.odb

$(ECO_B)/record_pins.tcl: $(ECO_B)/revision.key
	$(PYTHON) eco/record_pins.py --def $(ECO_BASE).def --region $(RECORD_PIN_REGION) \
	  --pitch $(RECORD_PIN_PITCH) --track $(RECORD_PIN_TRACK) --layer $(VER_PIN_LAYER) --out $@

$(ECO_B)/revision.odb: $(ECO_B)/revision.key $(ECO_B)/record_pins.tcl
	FLOW_SDC=eco/func.sdc INPUT_ODB=$(ECO_BASE).odb PIN_TCL=$(ECO_B)/record_pins.tcl \
	RESULT_ODB=$(ECO_B)/revision.tmp.odb RESULT_DEF=$(ECO_B)/revision.def RESULT_DIR=$(ECO_B) \
	  $(LAYOUT_CMD) -log $(ECO_LOGS)/revision.log eco/revision.tcl > /dev/null
	mv $(ECO_B)/revision.tmp.odb $@

$(ECO_B)/revision.def $(ECO_B)/revision.v: $(ECO_B)/revision.odb

# Record and lane paths under the revision's budgets, on the base and
# on the revision, each on extracted wires
eco-timing: $(ECO_B)/revision.odb
	INPUT_ODB=$(ECO_BASE).odb INPUT_SPEF=$(ECO_BASE).spef TIMING_SDC=eco/func.sdc \
	  $(LAYOUT_CMD) -log $(ECO_LOGS)/timing_base.log eco/timing.tcl > /dev/null
	INPUT_ODB=$(ECO_B)/revision.odb INPUT_SPEF= TIMING_SDC=eco/func.sdc \
	  $(LAYOUT_CMD) -log $(ECO_LOGS)/timing_revision.log eco/timing.tcl > /dev/null
	grep -h '^ports \|^port paths' $(ECO_LOGS)/timing_base.log $(ECO_LOGS)/timing_revision.log

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------

eco-gds: $(ECO_B)/$(ECO_NAME).gds

$(ECO_B)/$(ECO_NAME).gds: $(ECO_B)/revision.odb scripts/def2gds.py
	$(KLAYOUT_PY) scripts/def2gds.py --def $(ECO_B)/revision.def --top $(DESIGN_NAME) \
	  --map $(KIT_CELLS)/sg13g2.map $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@.tmp.gds > $(ECO_LOGS)/gds.log 2>&1
	mv $@.tmp.gds $@

# --------------------------------------------------------------------
# Equivalence with the frozen netlist
# --------------------------------------------------------------------

# The routed netlists of base and revision are compared register by
# register, scan included, since the revision adds only buffers and
# sizes.
ECO_EQUIV_DIR     = $(ECO_B)/equivalence

export EQUIV_ECO_JOB

eco-equivalence: $(ECO_B)/revision.odb
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	cp $(ECO_BASE).v $(ECO_EQUIV_DIR)/in/base.v
	cp $(ECO_B)/revision.v $(ECO_EQUIV_DIR)/in/revision.v
	printf '%s\n' "$$EQUIV_ECO_JOB" > $(ECO_EQUIV_DIR)/job.yaml
	cd $$(realpath $(ECO_EQUIV_DIR)) && $(EQUIV_CMD) > ../logs/equivalence.log 2>&1

# A copy of the revision with its first two-input AND turned into an OR
# must be found unequal.
eco-equivalence-bad: $(ECO_B)/revision.odb
	rm -rf $(ECO_EQUIV_DIR)_bad
	mkdir -p $(ECO_EQUIV_DIR)_bad/in
	cp $(ECO_BASE).v $(ECO_EQUIV_DIR)_bad/in/base.v
	sed '0,/^ *sg13g2_and2_1 /s//  sg13g2_or2_1 /' $(ECO_B)/revision.v > $(ECO_EQUIV_DIR)_bad/in/revision.v
	! cmp -s $(ECO_B)/revision.v $(ECO_EQUIV_DIR)_bad/in/revision.v
	printf '%s\n' "$$EQUIV_ECO_JOB" > $(ECO_EQUIV_DIR)_bad/job.yaml
	status=0; cd $$(realpath $(ECO_EQUIV_DIR)_bad) && $(EQUIV_CMD) > ../logs/equivalence_bad.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	@echo "eco-equivalence-bad: failed as expected"

# --------------------------------------------------------------------
# Disturbed cells
# --------------------------------------------------------------------

# Added, removed, resized and moved cells over the base's cells, fill
# aside, and no macro changed. Sign-off's frozen check gives the four
# counts but not the base.
ECO_MAX_DISTURBED = 3
ECO_DISTURBED     = $(PYTHON) eco/disturbed.py --start $(ECO_BASE).def $(foreach cell,$(FILL_CELLS),--fill $(cell)) \
                      $(foreach macro,$(MACROS),--frozen $(macro)) --max-percent $(ECO_MAX_DISTURBED)

eco-disturbed: $(ECO_B)/revision.odb
	$(ECO_DISTURBED) --final $(ECO_B)/revision.def | tee $(ECO_LOGS)/disturbed.log

# The bad copies move every twentieth cell by one site, and cut the
# revision's component list short. Both must fail.
eco-disturbed-bad: $(ECO_B)/revision.odb
	mkdir -p $(ECO_B)/disturbed_bad
	awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && match($$0, /PLACED \( -?[0-9]+/) && ++count % 20 == 0 { \
	    $$0 = substr($$0, 1, RSTART + 8) (substr($$0, RSTART + 9, RLENGTH - 9) + 480) substr($$0, RSTART + RLENGTH) } \
	  { print }' $(ECO_B)/revision.def > $(ECO_B)/disturbed_bad/moved.def
	status=0; $(ECO_DISTURBED) --final $(ECO_B)/disturbed_bad/moved.def > $(ECO_LOGS)/disturbed_bad_moved.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^FAIL disturbed' $(ECO_LOGS)/disturbed_bad_moved.log
	awk '/^END COMPONENTS/ { exit } { print }' $(ECO_B)/revision.def > $(ECO_B)/disturbed_bad/short.def
	status=0; $(ECO_DISTURBED) --final $(ECO_B)/disturbed_bad/short.def > $(ECO_LOGS)/disturbed_bad_short.log 2>&1 \
	  || status=$$?; test $$status -ne 0
	grep -q 'no complete COMPONENTS section' $(ECO_LOGS)/disturbed_bad_short.log
	@echo "eco-disturbed-bad: failed as expected"

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

eco-signoff-part: $(ECO_B)/$(ECO_NAME).gds
	signoff run $(ECO_SIGNOFF_CFG) --only equiv,frozen,slack -j $(THREADS) --out $(BUILD)/signoff_eco_part

# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

# The revision's routed picture for the documents, cut to a few colours
eco-picture: $(ECO_B)/revision.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_B)/revision.def PICTURE=$(ECO_B)/revision.png \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1
	convert $(ECO_B)/revision.png -resize 900x -colors 32 -strip doc/layout_eco.png
