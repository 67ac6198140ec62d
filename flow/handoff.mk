# ====================================================================
# handoff.mk
# Hand-off views of a routed revision
# ====================================================================

# A revision is a build folder with its routed database, DEF and GDS.
# The base is the default, REVISION=bauru_cls_eco gives the late change
# with its own stage and constraints, and REVISION=bauru_cls_metal the
# metal revision with the base's constraints.
BUILD          ?= build
REVISION       ?= $(DESIGN_NAME)

ifeq ($(REVISION),$(DESIGN_NAME)_eco)
REVISION_STAGE ?= revision
MODE_SDC_func  ?= eco/func.sdc
MODE_SDC_shift ?= eco/shift.sdc
endif

ifeq ($(REVISION),$(DESIGN_NAME)_metal)
REVISION_STAGE ?= revision
endif

REVISION_STAGE ?= 9_eco
REVISION_DIR    = $(BUILD)/$(REVISION)
REVISION_ODB    = $(REVISION_DIR)/$(REVISION_STAGE).odb
REVISION_GDS    = $(REVISION_DIR)/$(REVISION).gds
VIEWS           = $(REVISION_DIR)/views

MODES          ?= func shift
MODE_SDC_func  ?= constraints/func.sdc
MODE_SDC_shift ?= constraints/shift.sdc

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

# Sign-off extracts once with the nominal rules and gives the slow
# corner 1.12 times the capacitance and the fast corner 0.88 times,
# resistance unchanged. The views follow it.
VIEW_CORNERS    = slow typ fast
RC_SCALE_typ    = 1.0
RC_SCALE_slow   = $(RC_SCALE_SLOW)
RC_SCALE_fast   = $(RC_SCALE_FAST)

TYP_LIB_FILES   = $(KIT_CELLS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBS_slow  = $(SLOW_LIB_FILES)
VIEW_LIBS_typ   = $(TYP_LIB_FILES)
VIEW_LIBS_fast  = $(FAST_LIB_FILES)

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

VIEW_FILES      = $(REVISION_GDS) \
                  $(VIEWS)/$(DESIGN_NAME).lef \
                  $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).pg.v \
                  $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).spef $(VIEWS)/$(DESIGN_NAME)_$(c).lib) \
                  $(foreach m,$(MODES),$(VIEWS)/$(DESIGN_NAME)_$(m).sdc)

.PHONY: handoff check-views check-views-bad corner-timing

handoff: $(VIEW_FILES)
	@printf '%s\n' $(VIEW_FILES)

$(VIEWS)/abstract.lef $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).pg.v $(VIEWS)/$(DESIGN_NAME)_typ.spef &: \
    $(REVISION_ODB) flow/abstract.tcl
	mkdir -p $(VIEWS)/logs
	INPUT_ODB=$(REVISION_ODB) VIEW_LEF=$(VIEWS)/abstract.lef \
	VIEW_NETLIST=$(VIEWS)/$(DESIGN_NAME).v VIEW_PG_NETLIST=$(VIEWS)/$(DESIGN_NAME).pg.v \
	VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_typ.spef \
	  $(LAYOUT_CMD) -log $(VIEWS)/logs/abstract.log flow/abstract.tcl > /dev/null

# The block's signal layers are blocked over the L, and the notch,
# TopMetal1 between the supply pins and TopMetal2 stay free.
ABSTRACT_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

$(VIEWS)/$(DESIGN_NAME).lef: $(VIEWS)/abstract.lef scripts/lef_outline.py
	$(PYTHON) scripts/lef_outline.py --lef $< --def $(REVISION_ODB:.odb=.def) \
	  $(foreach layer,$(ABSTRACT_LAYERS),--layer $(layer)) --out $@

$(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef: $(VIEWS)/$(DESIGN_NAME)_%.spef: \
    $(VIEWS)/$(DESIGN_NAME)_typ.spef scripts/scale_spef.py
	$(PYTHON) scripts/scale_spef.py $< $(RC_SCALE_$*) $@

# The timing models read the functional constraints without their
# driving cells, which the top level replaces by its own drivers. Each
# corner has a session of its own, so that no model takes another
# corner's clock-to-output times.
$(VIEWS)/model.sdc: $(MODE_SDC_func)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(REVISION_ODB) $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEWS)/model.sdc flow/timing_model.tcl
	INPUT_ODB=$(REVISION_ODB) VIEW_CORNER=$* VIEW_LIBS='$(VIEW_LIBS_$*)' \
	VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$*.spef VIEW_SDC=$(VIEWS)/model.sdc \
	VIEW_LIBRARY=$(DESIGN_NAME)_$* VIEW_MODEL=$@.tmp \
	  $(LAYOUT_CMD) -log $(VIEWS)/logs/timing_model_$*.log flow/timing_model.tcl > /dev/null
	mv $@.tmp $@

# Each mode's constraints as read on the routed block at the slow
# corner, where the port delays take their reference pin
$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(REVISION_ODB) $(VIEWS)/$(DESIGN_NAME)_slow.spef $(foreach m,$(MODES),$(MODE_SDC_$(m))) \
    flow/mode_constraints.tcl
	INPUT_ODB=$(REVISION_ODB) VIEW_LIBS='$(VIEW_LIBS_slow)' VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_slow.spef \
	MODE_SDC=$(MODE_SDC_$*) VIEW_MODE_SDC=$@.tmp \
	  $(LAYOUT_CMD) -log $(VIEWS)/logs/mode_constraints_$*.log flow/mode_constraints.tcl > /dev/null
	mv $@.tmp $@

# --------------------------------------------------------------------
# View check
# --------------------------------------------------------------------

# The resets are bounded by a set_max_delay that ignores clock latency,
# which a Liberty arc cannot carry, so their arcs are left out.
VIEW_CHECK_SKIP = rst_n apb_rst_n
VIEW_CHECK      = $(PYTHON) scripts/check_views.py $(foreach port,$(VIEW_CHECK_SKIP),--skip $(port))

$(VIEWS)/port_timing_%.tsv: $(REVISION_ODB) $(VIEWS)/$(DESIGN_NAME)_%.spef $(VIEWS)/model.sdc flow/port_timing.tcl
	INPUT_ODB=$(REVISION_ODB) VIEW_LIBS='$(VIEW_LIBS_$*)' VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$*.spef \
	VIEW_SDC=$(VIEWS)/model.sdc PORT_TIMING=$@.tmp \
	  $(LAYOUT_CMD) -log $(VIEWS)/logs/port_timing_$*.log flow/port_timing.tcl > /dev/null
	mv $@.tmp $@

check-views: $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).lib $(VIEWS)/port_timing_$(c).tsv)
	(status=0; for corner in $(VIEW_CORNERS); do \
	  $(VIEW_CHECK) --corner $$corner --lib $(VIEWS)/$(DESIGN_NAME)_$$corner.lib \
	    --flat $(VIEWS)/port_timing_$$corner.tsv || status=1; \
	done; exit $$status) | tee $(VIEWS)/logs/check_views.log

# The bad copy of the slow model has the setup check of one lane input
# 0.1 ns tighter, and the check must fail on exactly that arc.
check-views-bad: $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/port_timing_slow.tsv
	mkdir -p $(VIEWS)/bad
	awk -f tests/cases/views_bad.awk $(VIEWS)/$(DESIGN_NAME)_slow.lib > $(VIEWS)/bad/$(DESIGN_NAME)_slow.lib
	! cmp -s $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/bad/$(DESIGN_NAME)_slow.lib
	status=0; $(VIEW_CHECK) --corner slow --lib $(VIEWS)/bad/$(DESIGN_NAME)_slow.lib \
	  --flat $(VIEWS)/port_timing_slow.tsv > $(VIEWS)/logs/check_views_bad.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL slow pix_data\[5\] setup: ' $(VIEWS)/logs/check_views_bad.log
	test $$(grep -c '^FAIL slow .*: model ' $(VIEWS)/logs/check_views_bad.log) -eq 1
	@echo "check-views-bad: failed as expected"

# --------------------------------------------------------------------
# Slack at each corner
# --------------------------------------------------------------------

# The functional mode on the views' own parasitics, one corner a
# session, for comparison with sign-off's figures
corner-timing: $(REVISION_ODB) $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(c).spef)
	$(foreach c,$(VIEW_CORNERS),INPUT_ODB=$(REVISION_ODB) VIEW_MODE=func VIEW_CORNER=$(c) \
	  VIEW_LIBS='$(VIEW_LIBS_$(c))' VIEW_SPEF=$(VIEWS)/$(DESIGN_NAME)_$(c).spef MODE_SDC=$(MODE_SDC_func) \
	  $(LAYOUT_CMD) -log $(VIEWS)/logs/corner_timing_$(c).log flow/corner_timing.tcl > /dev/null &&) true
	grep -h -E '^(mode|worst slack|tns)' $(foreach c,$(VIEW_CORNERS),$(VIEWS)/logs/corner_timing_$(c).log)
