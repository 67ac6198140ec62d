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

.PHONY: metal-sources metal-synth metal-patch metal-route metal-revision metal-gds

# --------------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------------

# The copy is made again when a patch or a frozen source changes, and
# synthesis runs again when the copy or the synthesis settings change.
KEY_metal_sources = $(call hash_files,$(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py))
KEY_metal_synth   = $(KEY_metal_sources) $(call hash_files,$(SDC_FUNC) $(SYNTH_SCRIPT)) \
                    $(call section,tools/tools.mk,Synthesis step) $(KIT_KEY)
KEY_metal_patch   = $(call hash_files,$(METAL_BASE).def eco/metal/patch.tcl eco/metal/open_pins.py eco/metal/metal.mk flow/common.tcl \
                      flow/views.tcl constraints/func.sdc) $(call settings,Kit views) $(call section,tools/tools.mk,Layout step)

$(METAL_B)/%.key: FORCE
	@mkdir -p $(METAL_LOGS)
	@key='$(call hash_text,$(KEY_metal_$*))'; \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$key" ]; then echo "$$key" > $@; fi

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

# The frozen RTL, testbench and model are copied and patched, so that
# the base still builds from its own files.
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(METAL_B)/sources.key
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  [ -s $$patch ] || continue; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(METAL_SRC) < $$patch > /dev/null; \
	done
	cp $< $@

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# The patched RTL is synthesized as the base is. Its netlist is the
# reference of the equivalence check and never reaches the layout.
metal-synth: $(METAL_B)/1_synth.v

$(METAL_B)/1_synth.v: $(METAL_B)/synth.key $(METAL_SRC)/applied
	rm -rf $(METAL_B)/synth_stages
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES='$(METAL_RTL_FILES)' SYNTH_SDC=$(SDC_FUNC) \
	CELL_LIBS='$(word 1,$(SLOW_LIB_FILES))' MACRO_LIBS='$(wordlist 2,99,$(SLOW_LIB_FILES))' \
	SYNTH_STAGES=$(METAL_B)/synth_stages SYNTH_NETLIST=$@.tmp \
	  $(SYNTH_CMD) > $(METAL_LOGS)/1_synth.log 2>&1
	mv $@.tmp $@

# --------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------

# Revision byte of the metal revision, and the hold slack that the
# spare delay stages must reach on the estimated wires before routing
export METAL_REVISION    = 0x02
export METAL_HOLD_TARGET = 0.15

METAL_BASE        = $(BUILD)/$(DESIGN_NAME)/9_eco

metal-patch: $(METAL_B)/patched.def

$(METAL_B)/shut_pins.txt: $(METAL_B)/patch.key
	$(PYTHON) eco/metal/open_pins.py --def $(METAL_BASE).def --lef $(SC_LEF) --out $@.tmp
	mv $@.tmp $@

$(METAL_B)/patched.def: $(METAL_B)/patch.key $(METAL_B)/shut_pins.txt
	INPUT_ODB=$(METAL_BASE).odb RESULT_DEF=$@.tmp RESULT_DIR=$(METAL_B) METAL_SHUT_PINS=$(METAL_B)/shut_pins.txt \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/patch.log eco/metal/patch.tcl > /dev/null
	mv $@.tmp $@

# --------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------

export METAL_BOTTOM_LAYER = Metal2
export METAL_TOP_LAYER    = Metal3

metal-route: $(METAL_B)/routed.def

$(METAL_B)/scratch.def: $(METAL_B)/patched.def eco/metal/hold_wires.py
	$(PYTHON) eco/metal/hold_wires.py --def $< --lef $(TECH_LEF) --changed $(METAL_B)/changed_nets.txt --out $@.tmp
	mv $@.tmp $@

$(METAL_B)/routed.def: $(METAL_B)/scratch.def eco/metal/route.tcl
	SCRATCH_DEF=$< RESULT_DEF=$@.tmp RESULT_DIR=$(METAL_B) \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/route.log eco/metal/route.tcl > /dev/null
	mv $@.tmp $@

# --------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------

# Layers that the changed nets may use. The masks check holds the GDS to
# the same set.
METAL_LAYERS      = Metal1 Metal2 Metal3 Via1 Via2

metal-revision: $(METAL_B)/revision.odb

$(METAL_B)/revision.def: $(METAL_B)/routed.def eco/metal/splice.py
	$(PYTHON) eco/metal/splice.py --patched $(METAL_B)/patched.def --routed $< \
	  --changed $(METAL_B)/changed_nets.txt --layers '$(METAL_LAYERS)' --out $@.tmp | tee $(METAL_LOGS)/splice.log
	mv $@.tmp $@

$(METAL_B)/revision.odb: $(METAL_B)/revision.def eco/metal/finish.tcl
	REVISION_DEF=$< RESULT_ODB=$@.tmp RESULT_DIR=$(METAL_B) \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/finish.log eco/metal/finish.tcl > /dev/null
	mv $@.tmp $@

$(METAL_B)/revision.v: $(METAL_B)/revision.odb

metal-gds: $(METAL_B)/$(METAL_NAME).gds

$(METAL_B)/$(METAL_NAME).gds: $(METAL_B)/revision.odb scripts/def2gds.py
	$(KLAYOUT_PY) scripts/def2gds.py --def $(METAL_B)/revision.def --top $(DESIGN_NAME) \
	  --map $(KIT_CELLS)/sg13g2.map $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@.tmp.gds > $(METAL_LOGS)/gds.log 2>&1
	mv $@.tmp.gds $@
