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

.PHONY: metal-sources metal-synth metal-patch metal-route metal-revision metal-gds metal-equivalence \
        metal-scan-shift metal-four-state metal-slack-check metal-slack-check-bad

# --------------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------------

# The copy is made again when a patch or a frozen source changes, and
# synthesis runs again when the copy or the synthesis settings change.
KEY_metal_sources = $(call hash_files,$(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) \
                      $(wildcard tests/cases/*.hex))
KEY_metal_synth   = $(call hash_files,eco/metal/rtl.patch $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)) \
                    $(call section,tools/tools.mk,Synthesis step) $(KIT_KEY)

# The layout stages follow the base's routed DEF, their own scripts and
# their section of this file.
KEY_metal_patch   = $(call hash_files,$(METAL_BASE).def eco/metal/patch.tcl eco/metal/open_pins.py flow/common.tcl \
                      flow/views.tcl $(SDC_FUNC)) $(call section,eco/metal/metal.mk,Patch) \
                    $(call settings,Kit views) $(call section,tools/tools.mk,Layout step)
KEY_metal_route   = $(KEY_metal_patch) $(call hash_files,eco/metal/hold_wires.py eco/metal/route.tcl) \
                    $(call section,eco/metal/metal.mk,Routing of the changed nets)
KEY_metal_revision = $(KEY_metal_route) $(call hash_files,eco/metal/splice.py eco/metal/finish.tcl flow/route.mk \
                      scripts/scale_spef.py) $(call section,eco/metal/metal.mk,Revision)

METAL_BASE        = $(BUILD)/$(DESIGN_NAME)/9_eco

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
	cp -r rtl tb model tests $(METAL_SRC)/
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

$(METAL_B)/1_synth.v: $(METAL_B)/synth.key | $(METAL_SRC)/applied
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

metal-patch: $(METAL_B)/patched.def

$(METAL_B)/patch.key: $(METAL_BASE).odb

$(METAL_B)/patched.def: $(METAL_B)/patch.key
	$(PYTHON) eco/metal/open_pins.py --def $(METAL_BASE).def --lef $(SC_LEF) --out $(METAL_B)/shut_pins.txt \
	  --covers $(METAL_B)/tie_covers.txt
	INPUT_ODB=$(METAL_BASE).odb RESULT_DEF=$@.tmp RESULT_DIR=$(METAL_B) METAL_SHUT_PINS=$(METAL_B)/shut_pins.txt \
	  METAL_TIE_COVERS=$(METAL_B)/tie_covers.txt \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/patch.log eco/metal/patch.tcl > /dev/null
	mv $@.tmp $@

# --------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------

export METAL_BOTTOM_LAYER = Metal2
export METAL_TOP_LAYER    = Metal3

# The clock nets' wider spacing is kept on every layer that the changed
# nets can reach.
METAL_GUARD_LAYERS = Metal1 Metal2 Metal3

metal-route: $(METAL_B)/routed.def

$(METAL_B)/routed.def: $(METAL_B)/route.key $(METAL_B)/patched.def
	$(PYTHON) eco/metal/hold_wires.py --def $(METAL_B)/patched.def --lef $(TECH_LEF) \
	  --changed $(METAL_B)/changed_nets.txt --guard-layers $(METAL_GUARD_LAYERS) --guards $(METAL_B)/guards.txt \
	  --out $(METAL_B)/scratch.def
	SCRATCH_DEF=$(METAL_B)/scratch.def RESULT_DEF=$@.tmp RESULT_DIR=$(METAL_B) \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/route.log eco/metal/route.tcl > /dev/null
	rm $(METAL_B)/scratch.def
	mv $@.tmp $@

# --------------------------------------------------------------------
# Revision
# --------------------------------------------------------------------

# Layers that the changed nets may use. The masks check holds the GDS to
# the same set.
METAL_LAYERS      = Metal1 Metal2 Metal3 Via1 Via2

metal-revision: $(METAL_B)/revision.odb

$(METAL_B)/revision.odb: $(METAL_B)/revision.key $(METAL_B)/routed.def
	$(PYTHON) eco/metal/splice.py --patched $(METAL_B)/patched.def --routed $(METAL_B)/routed.def \
	  --changed $(METAL_B)/changed_nets.txt --layers '$(METAL_LAYERS)' --lef $(TECH_LEF) \
	  --guards $(METAL_B)/guards.txt --out $(METAL_B)/revision.def \
	  | tee $(METAL_LOGS)/splice.log
	REVISION_DEF=$(METAL_B)/revision.def RESULT_ODB=$@.tmp RESULT_DIR=$(METAL_B) \
	  $(LAYOUT_CMD) -log $(METAL_LOGS)/finish.log eco/metal/finish.tcl > /dev/null
	mv $@.tmp $@

$(METAL_B)/revision.def $(METAL_B)/revision.v: $(METAL_B)/revision.odb

metal-gds: $(METAL_B)/$(METAL_NAME).gds

$(METAL_B)/$(METAL_NAME).gds: $(METAL_B)/revision.odb scripts/def2gds.py
	$(KLAYOUT_PY) scripts/def2gds.py --def $(METAL_B)/revision.def --top $(DESIGN_NAME) \
	  --map $(KIT_CELLS)/sg13g2.map $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@.tmp.gds > $(METAL_LOGS)/gds.log 2>&1
	mv $@.tmp.gds $@

# --------------------------------------------------------------------
# Equivalence with the patched RTL
# --------------------------------------------------------------------

# The routed netlist of the revision against the patched RTL, as the
# base's routed netlist is checked against its own. The hints come from
# the base's synthesis, which made every cell but the spares.
METAL_EQUIV_DIR   = $(METAL_B)/equivalence

metal-equivalence: $(METAL_B)/revision.v $(METAL_SRC)/applied
	rm -rf $(METAL_EQUIV_DIR)
	mkdir -p $(METAL_EQUIV_DIR)/in
	$(PYTHON) scripts/netlist_drop_port.py --top $(DESIGN_NAME) $(foreach port,$(EQUIV_OFF_PORTS),--port $(port)) \
	  $(METAL_B)/revision.v $(METAL_EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/$(DESIGN_NAME)/synth_stages $(METAL_EQUIV_DIR)/in/stages
	$(REFERENCE_CMD) $(REFERENCE_OFF_PORTS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) -o $(METAL_EQUIV_DIR)/in/ref.v \
	  $(METAL_RTL_FILES) > $(METAL_LOGS)/equivalence_ref.log 2>&1
	printf '%s\n' "$$EQUIV_JOB" > $(METAL_EQUIV_DIR)/job.yaml
	cd $$(realpath $(METAL_EQUIV_DIR)) && $(EQUIV_CMD) > ../logs/equivalence.log 2>&1

# --------------------------------------------------------------------
# Scan shift and four-state runs
# --------------------------------------------------------------------

# The chains are the base's, since no flop moved.
metal-scan-shift: $(METAL_B)/revision.v
	$(PYTHON) scripts/scan_shift.py --netlist $(METAL_B)/revision.v --chains $(BUILD)/$(DESIGN_NAME)/scan_chains.txt \
	  --work $(METAL_B)/scan_shift | tee $(METAL_LOGS)/scan_shift.log

metal-four-state: $(METAL_B)/revision.v $(METAL_SRC)/applied
	scripts/four_state.sh -o $(METAL_B)/four_state_netlist -n $(METAL_B)/revision.v -b $(METAL_SRC)/tb/tb_four_state.sv | tee $(METAL_LOGS)/four_state_netlist.log

# --------------------------------------------------------------------
# Slack against the base
# --------------------------------------------------------------------

# Setup, hold and recovery of every mode and corner may lose at most
# 20 ps against the base's, from the two sign-off reports.
METAL_SLACK_BASE     ?= $(BUILD)/signoff/$(DESIGN_NAME)/report.json
METAL_SLACK_REVISION ?= $(BUILD)/signoff/$(METAL_NAME)/report.json
METAL_SLACK_COMPARE   = $(PYTHON) scripts/slack_compare.py --base $(METAL_SLACK_BASE) --margin 0.020

metal-slack-check:
	mkdir -p $(METAL_LOGS)
	$(METAL_SLACK_COMPARE) --revision $(METAL_SLACK_REVISION) | tee $(METAL_LOGS)/slack_compare.log

# A copy of the revision's report with its fast hold 30 ps lower must
# fail on that item alone.
metal-slack-check-bad:
	mkdir -p $(METAL_LOGS)
	$(PYTHON) tests/cases/report_lower_slack.py --report $(METAL_SLACK_REVISION) \
	  --item hold/func/fast_1p32V_m40C --lower 0.030 --out $(METAL_B)/slack_bad.json
	status=0; $(METAL_SLACK_COMPARE) --revision $(METAL_B)/slack_bad.json > $(METAL_LOGS)/slack_compare_bad.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^hold/func/fast_1p32V_m40C .* FAIL$$' $(METAL_LOGS)/slack_compare_bad.log
	test $$(grep -c ' FAIL$$' $(METAL_LOGS)/slack_compare_bad.log) -eq 1
	@echo "metal-slack-check-bad: failed as expected"
