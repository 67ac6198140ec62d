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

# --------------------------------------------------------------------
# Record repeaters
# --------------------------------------------------------------------

# One sg13g2_buf_8 every 1,000 um at most keeps the slow corner's
# transition under 0.4 ns on Metal4 and Metal5, whose wire is mostly
# capacitance. Shorter steps of sg13g2_buf_4 added 0.9 ns of cell delay.
export RECORD_REPEATER_CELL   = sg13g2_buf_8
export RECORD_REPEATER_STEP   = 1000
export RECORD_BAND_MARGIN     = 20
export RECORD_ROUTING_LAYERS  = Metal4-Metal5
export ECO_LAYER_HOOK        ?= tools/hooks/eco_layers.tcl

.PHONY: eco-revision eco-picture eco-timing eco-gds eco-equivalence eco-equivalence-bad eco-disturbed eco-disturbed-bad \
        eco-signoff-part

# --------------------------------------------------------------------
# Stage key
# --------------------------------------------------------------------

# The revision runs again when the base's routed DEF, the ECO's own
# files or the routing settings that it reads change.
KEY_revision      = $(call hash_files,$(ECO_BASE).def eco/revision.tcl eco/record_pins.py eco/func.sdc eco/eco.mk \
                      flow/common.tcl flow/views.tcl flow/route.mk $(ECO_REPAIR_HOOK) $(ECO_LAYER_HOOK)) \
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
	grep -h '^ports \|^port paths\|^design ' $(ECO_LOGS)/timing_base.log $(ECO_LOGS)/timing_revision.log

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
# Port tables of the integration notes
# --------------------------------------------------------------------

# Output transitions and input loads of both revisions at the slow
# corner, from each revision's routed views. The view rules take the
# revision from REVISION, so each revision's SPEF has a make call of
# its own.
PORT_LOADS_DOC   = doc/generated/port_loads.rst
PORT_LOADS_CHECK ?= $(PORT_LOADS_DOC)
PORT_LOADS_DIR   = $(BUILD)/port_loads
BASE_VIEWS       = $(BUILD)/$(DESIGN_NAME)/views
ECO_VIEWS        = $(ECO_B)/views

.PHONY: port-loads port-loads-tables port-loads-check port-loads-check-bad

port-loads-tables: $(ECO_B)/revision.odb
	mkdir -p $(PORT_LOADS_DIR)
	$(MAKE) $(BASE_VIEWS)/$(DESIGN_NAME)_slow.spef REVISION=$(DESIGN_NAME)
	$(MAKE) $(ECO_VIEWS)/$(DESIGN_NAME)_slow.spef REVISION=$(ECO_NAME)
	INPUT_ODB=$(BUILD)/$(DESIGN_NAME)/$(FINAL_STAGE).odb VIEW_LIBS='$(SLOW_LIB_FILES)' \
	VIEW_SPEF=$(BASE_VIEWS)/$(DESIGN_NAME)_slow.spef MODE_SDC=$(SDC_FUNC) PORT_LOADS=$(PORT_LOADS_DIR)/base.tsv \
	  $(LAYOUT_CMD) -log $(PORT_LOADS_DIR)/base.log eco/port_loads.tcl > /dev/null
	INPUT_ODB=$(ECO_B)/revision.odb VIEW_LIBS='$(SLOW_LIB_FILES)' \
	VIEW_SPEF=$(ECO_VIEWS)/$(DESIGN_NAME)_slow.spef MODE_SDC=eco/func.sdc PORT_LOADS=$(PORT_LOADS_DIR)/revision.tsv \
	  $(LAYOUT_CMD) -log $(PORT_LOADS_DIR)/revision.log eco/port_loads.tcl > /dev/null
	$(PYTHON) eco/port_loads.py --base $(PORT_LOADS_DIR)/base.tsv --revision $(PORT_LOADS_DIR)/revision.tsv \
	  --out $(PORT_LOADS_DIR)/port_loads.rst

port-loads: port-loads-tables
	mkdir -p $(dir $(PORT_LOADS_DOC))
	cp $(PORT_LOADS_DIR)/port_loads.rst $(PORT_LOADS_DOC)

port-loads-check: port-loads-tables
	cmp $(PORT_LOADS_DIR)/port_loads.rst $(PORT_LOADS_CHECK) || \
	  { echo "port-loads-check: $(PORT_LOADS_CHECK) is stale, run make port-loads"; exit 1; }
	@echo "port-loads-check: the port tables match both revisions"

# A copy with the first output transition raised by 0.1 ns must fail.
port-loads-check-bad: port-loads-tables
	awk '!done && /^``/ { $$2 = sprintf("%.3f", $$2 + 0.1); done = 1 } { print }' $(PORT_LOADS_DOC) \
	  > $(PORT_LOADS_DIR)/stale.rst
	! cmp -s $(PORT_LOADS_DOC) $(PORT_LOADS_DIR)/stale.rst
	! $(MAKE) port-loads-check PORT_LOADS_CHECK=$(PORT_LOADS_DIR)/stale.rst > $(PORT_LOADS_DIR)/check_bad.log 2>&1
	grep -q "is stale" $(PORT_LOADS_DIR)/check_bad.log
	@echo "port-loads-check-bad: failed as expected"

# --------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------

# The revision's routed picture for the documents, cut to a few colours
eco-picture: $(ECO_B)/revision.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_B)/revision.def PICTURE=$(ECO_B)/revision.png \
	  openroad -exit -no_splash flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1
	convert $(ECO_B)/revision.png -resize 900x -colors 32 -strip doc/layout_eco.png
