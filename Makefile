# ====================================================================
# Makefile
# Build, layout and checks of bauru_cls
# ====================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
empty        :=
space        := $(empty) $(empty)
comma        := ,

include flow/config.mk
include tools/tools.mk
include flow/route.mk
include flow/handoff.mk
include eco/eco.mk
include eco/metal/metal.mk
include eco/metal/masks.mk
include doc/tables.mk

BUILD        ?= build
B             = $(BUILD)/$(DESIGN_NAME)
LOGS          = $(B)/logs
PYTHON       ?= python3

RTL_FILES    ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC      = constraints/func.sdc
SDC_SHIFT     = constraints/shift.sdc
SIGNOFF_CFG   = signoff/bauru_cls.toml

export THREADS
export EQUIV_JOB
export FLOW_SDC        = $(SDC_FUNC)
export SIGNOFF_SDC_DIR = /opt/signoff

# --------------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes. Each key
# holds the key of the stage before it, so a change restarts the flow
# from the first stage that reads the changed file.
hash_files    = $(shell cat $(1) | sha256sum | cut -c1-32)
hash_text     = $(shell printf '%s' '$(1)' | sha256sum | cut -c1-32)
section       = $(shell awk -v title='# $(2)' '$$0 == title { on = 1; rules = 0 } on && /^# -+$$/ && ++rules == 2 { on = 0 } on' $(1) | sha256sum | cut -c1-32)
settings      = $(call section,flow/config.mk,$(1))

KIT_KEY       = $(call settings,Kit views) $(call settings,Synthesis)
KEY_synth     = $(call hash_files,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)) $(call section,tools/tools.mk,Synthesis step) $(KIT_KEY)
KEY_floorplan = $(KEY_synth) $(call hash_files,flow/floorplan.tcl flow/common.tcl) $(call settings,Floorplan) $(call section,tools/tools.mk,Layout step)
KEY_pdn       = $(KEY_floorplan) $(call hash_files,flow/pdn.tcl) $(call settings,Power grid)
KEY_scan      = $(KEY_pdn) $(call hash_files,flow/scan.tcl) $(call settings,Scan)
KEY_place     = $(KEY_scan) $(call hash_files,flow/place.tcl flow/reset_tree.tcl flow/spares.tcl flow/spare_places.txt $(SDC_FUNC)) $(call settings,Placement) \
                $(call settings,Spares)
KEY_cts       = $(KEY_place) $(call hash_files,flow/cts.tcl) $(call settings,Clock tree and routing)
KEY_grt       = $(KEY_cts) $(call hash_files,flow/grt.tcl flow/views.tcl flow/route.mk tools/hooks/repair.tcl tools/hooks/tap_layers.tcl)
KEY_route     = $(KEY_grt) $(call hash_files,flow/route.tcl scripts/scale_spef.py)
KEY_eco       = $(KEY_route) $(call hash_files,flow/eco.tcl tools/hooks/routed_repair.tcl) $(call settings,Clock aims)

STAGES        = synth floorplan pdn scan place cts grt route eco

.PHONY: all $(STAGES) ci-function ci-layout gds power-sources power-sources-check power-sources-check-bad clock-report clock-report-bad clock-aim clock-aim-bad recovery-aim recovery-aim-bad scan-shift scan-shift-bad four-state four-state-bad mutant-proofs mutant-proofs-bad model bench bench-bad check-floorplan check-floorplan-bad early equivalence rtl-equivalence rtl-equivalence-bad tools-check signoff ci ci-checks picture doc-picture report clean FORCE

all: place

$(B)/%.key: FORCE
	@mkdir -p $(LOGS)
	@key='$(call hash_text,$(KEY_$*))'; \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$key" ]; then echo "$$key" > $@; fi

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synth: $(B)/1_synth.v

$(B)/1_synth.v: $(B)/synth.key
	rm -rf $(B)/synth_stages
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(SDC_FUNC) \
	CELL_LIBS='$(word 1,$(SLOW_LIB_FILES))' MACRO_LIBS='$(wordlist 2,99,$(SLOW_LIB_FILES))' \
	SYNTH_STAGES=$(B)/synth_stages SYNTH_NETLIST=$@.tmp \
	  $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1
	mv $@.tmp $@

# --------------------------------------------------------------------
# Layout stages
# --------------------------------------------------------------------

floorplan: $(B)/2_floorplan.odb
pdn:       $(B)/3_pdn.odb
scan:      $(B)/4_scan.odb
place:     $(B)/5_place.odb
cts:       $(B)/6_cts.odb
grt:       $(B)/7_grt.odb
route:     $(B)/8_route.odb
eco:       $(B)/9_eco.odb

# stage number, stage name, input database
define layout_stage
$(B)/$(1)_$(2).odb: $(B)/$(2).key $(3)
	SYNTH_NETLIST=$(B)/1_synth.v INPUT_ODB=$(3) INPUT_SPEF=$(3:.odb=.spef) RESULT_ODB=$(B)/$(1)_$(2).tmp.odb \
	RESULT_DEF=$(B)/$(1)_$(2).def RESULT_DIR=$(B) \
	  $(LAYOUT_CMD) -log $(LOGS)/$(1)_$(2).log flow/$(2).tcl > /dev/null
	mv $(B)/$(1)_$(2).tmp.odb $$@
endef

$(eval $(call layout_stage,2,floorplan,$(B)/1_synth.v))
$(eval $(call layout_stage,3,pdn,$(B)/2_floorplan.odb))
$(eval $(call layout_stage,4,scan,$(B)/3_pdn.odb))
$(eval $(call layout_stage,5,place,$(B)/4_scan.odb))
$(eval $(call layout_stage,6,cts,$(B)/5_place.odb))
$(eval $(call layout_stage,7,grt,$(B)/6_cts.odb))
$(eval $(call layout_stage,8,route,$(B)/7_grt.odb))
$(eval $(call layout_stage,9,eco,$(B)/8_route.odb))

# --------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------

FINAL_STAGE   = 9_eco
KLAYOUT_PY   ?= $(or $(PYTHON_EXE),python3)
GDS_FILES     = $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT_SRAM)/gds/$(m).gds)

gds: $(B)/$(DESIGN_NAME).gds

$(B)/$(DESIGN_NAME).gds: $(B)/$(FINAL_STAGE).odb scripts/def2gds.py
	$(KLAYOUT_PY) scripts/def2gds.py --def $(B)/$(FINAL_STAGE).def --top $(DESIGN_NAME) \
	  --map $(KIT_CELLS)/sg13g2.map $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_FILES),--gds $(gds)) --out $@.tmp.gds > $(LOGS)/gds.log 2>&1
	mv $@.tmp.gds $@

# Feed points of the drop analysis, from the grid's DEF
TM2_PITCH     = 150
TM2_OFFSET    = 37.5 112.5

power-sources: $(B)/3_pdn.odb
	$(PYTHON) scripts/power_sources.py --def $(B)/3_pdn.def --pitch $(TM2_PITCH) \
	  --offset $(TM2_OFFSET) --out signoff/bauru_cls.power.toml

# The committed feed points must match the grid as built, since an
# outline that shrinks leaves points off the straps.
POWER_SOURCES ?= signoff/bauru_cls.power.toml

power-sources-check: $(B)/3_pdn.odb
	mkdir -p $(B)/power_sources
	$(PYTHON) scripts/power_sources.py --def $(B)/3_pdn.def --pitch $(TM2_PITCH) \
	  --offset $(TM2_OFFSET) --out $(B)/power_sources/power.toml > /dev/null
	cmp $(B)/power_sources/power.toml $(POWER_SOURCES) || \
	  { echo "power-sources-check: $(POWER_SOURCES) is stale, run make power-sources"; exit 1; }
	@echo "power-sources-check: feed points match the grid"

# The feed points of the outline before the cells shrank must fail
power-sources-check-bad: $(B)/3_pdn.odb
	! $(MAKE) power-sources-check POWER_SOURCES=tests/cases/power_sources_stale.toml > $(LOGS)/power_sources_bad.log 2>&1
	grep -q "is stale" $(LOGS)/power_sources_bad.log
	@echo "power-sources-check-bad: failed as expected"

# Timing of any stage that has run, with the worst read path of each
# macro kind
REPORT_STAGE ?= 5_place

report: $(B)/$(REPORT_STAGE).odb
	INPUT_ODB=$< $(LAYOUT_CMD) -log $(LOGS)/report_$(REPORT_STAGE).log flow/report.tcl > /dev/null

# A picture of any stage that has run, such as PICTURE_STAGE=2_floorplan
PICTURE_STAGE ?= 5_place

picture: $(B)/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/$(PICTURE_STAGE).def PICTURE=$(B)/$(PICTURE_STAGE).png \
	  openroad -exit -no_splash flow/picture.tcl > $(LOGS)/picture_$(PICTURE_STAGE).log 2>&1

# The routed picture of the documents, cut to a few colours
doc-picture:
	$(MAKE) picture PICTURE_STAGE=$(FINAL_STAGE)
	convert $(B)/$(FINAL_STAGE).png -resize 900x -colors 32 -strip doc/layout_route.png

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

LEF_ARGS      = $(foreach lef,$(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

check-floorplan: $(B)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(B)/5_place.def --chains $(B)/scan_chains.txt $(LEF_ARGS)

# The bad cases must fail, with the faults that they were built to show.
check-floorplan-bad: $(B)/5_place.odb
	mkdir -p $(LOGS)
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
	    --chains tests/cases/floorplan_bad_chains.txt $(LEF_ARGS) > $(LOGS)/check_floorplan_bad.log 2>&1
	grep -q "FAIL orientation" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL pin_side" $(LOGS)/check_floorplan_bad.log
	grep -q "FAIL utilization" $(LOGS)/check_floorplan_bad.log
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad_utilization.def \
	    --chains tests/cases/floorplan_bad_chains.txt $(LEF_ARGS) > $(LOGS)/check_floorplan_bad_utilization.log 2>&1
	grep -q "FAIL utilization" $(LOGS)/check_floorplan_bad_utilization.log
	awk -f tests/cases/spares_bad.awk $(B)/5_place.def > $(B)/spares_bad.def
	! $(PYTHON) scripts/check_floorplan.py --def $(B)/spares_bad.def \
	    --chains $(B)/scan_chains.txt $(LEF_ARGS) > $(LOGS)/check_floorplan_bad_spares.log 2>&1
	grep -q "FAIL spare_distance" $(LOGS)/check_floorplan_bad_spares.log
	grep -q "FAIL spare_fences: .*none in apb" $(LOGS)/check_floorplan_bad_spares.log
	grep -q "FAIL spare_ties: .*spare_0_inv0" $(LOGS)/check_floorplan_bad_spares.log
	! grep -q "FAIL chains" $(LOGS)/check_floorplan_bad_spares.log
	@echo "check-floorplan-bad: failed as expected"

# Clock insertion delay and skew, in one session a corner. The routed
# stages are timed on the SPEF of each corner that the flow wrote.
CLOCK_STAGE  ?= $(FINAL_STAGE)
CLOCK_SPEF    = $(if $(wildcard $(B)/$(CLOCK_STAGE)_slow.spef),--spef-slow $(B)/$(CLOCK_STAGE)_slow.spef --spef-fast $(B)/$(CLOCK_STAGE)_fast.spef)

clock-report: $(B)/$(CLOCK_STAGE).odb
	LAYOUT_CMD='$(LAYOUT_CMD)' scripts/clock_tree_report.sh --log-dir $(LOGS) $(CLOCK_SPEF) $<

# The bad cases must fail: a fast corner whose library is missing, a
# skew limit below the tree's own, and clocked flops taken for spares.
clock-report-bad: $(B)/6_cts.odb
	mkdir -p $(LOGS)
	! LAYOUT_CMD='$(LAYOUT_CMD)' FAST_LIB_FILES=$(B)/missing_fast.lib scripts/clock_tree_report.sh \
	    --corners fast --log-dir $(LOGS)/clock_bad $< > $(LOGS)/clock_report_bad_library.log 2>&1
	grep -q "FAIL could not run at the fast corner" $(LOGS)/clock_report_bad_library.log
	! LAYOUT_CMD='$(LAYOUT_CMD)' scripts/clock_tree_report.sh --corners slow --max-skew 0.05 \
	    --log-dir $(LOGS)/clock_bad $< > $(LOGS)/clock_report_bad_limit.log 2>&1
	grep -q "FAIL skew clk slow" $(LOGS)/clock_report_bad_limit.log
	! LAYOUT_CMD='$(LAYOUT_CMD)' SPARE_PATTERN='g_strip*' scripts/clock_tree_report.sh --corners slow \
	    --log-dir $(LOGS)/clock_bad $< > $(LOGS)/clock_report_bad_spares.log 2>&1
	grep -q "FAIL spares slow" $(LOGS)/clock_report_bad_spares.log
	@echo "clock-report-bad: failed as expected"

# The clock report's figures at every corner against the aims of
# flow/config.mk. The pending row's key is the check's name.
CLOCK_AIM_CHECK = $(PYTHON) scripts/clock_aim.py --max-insertion $(CLOCK_AIM_INSERTION) --max-skew $(CLOCK_AIM_SKEW)
CLOCK_REPORTS   = $(LOGS)/clock_tree_slow.rpt $(LOGS)/clock_tree_fast.rpt

clock-aim:
	mkdir -p $(LOGS)
	$(CLOCK_AIM_CHECK) $(CLOCK_REPORTS) | tee $(LOGS)/clock_aim.log

# Copies of the reports with clk's slow insertion delay and apb_clk's
# fast skew 1 ns higher must fail on those two figures alone, and a
# report with a row cut short or none at all must fail.
clock-aim-bad:
	awk -v clock=clk -v column=7 -v add=1.0 -f tests/cases/clock_aim_bad.awk $(LOGS)/clock_tree_slow.rpt > $(B)/clock_aim_bad_slow.rpt
	awk -v clock=apb_clk -v column=8 -v add=1.0 -f tests/cases/clock_aim_bad.awk $(LOGS)/clock_tree_fast.rpt > $(B)/clock_aim_bad_fast.rpt
	status=0; $(CLOCK_AIM_CHECK) $(B)/clock_aim_bad_slow.rpt $(B)/clock_aim_bad_fast.rpt > $(LOGS)/clock_aim_bad.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^FAIL insertion clk slow: ' $(LOGS)/clock_aim_bad.log
	grep -q '^FAIL skew apb_clk fast: ' $(LOGS)/clock_aim_bad.log
	test $$(grep -c '^FAIL ' $(LOGS)/clock_aim_bad.log) -eq 2
	awk '$$1 == "clk" { NF = 7 } { print }' $(LOGS)/clock_tree_slow.rpt > $(B)/clock_aim_cut_slow.rpt
	! $(CLOCK_AIM_CHECK) $(B)/clock_aim_cut_slow.rpt > $(LOGS)/clock_aim_cut.log 2>&1
	grep -q '^clock_aim: unparsed line ' $(LOGS)/clock_aim_cut.log
	! $(CLOCK_AIM_CHECK) $(B)/missing_clock.rpt > $(LOGS)/clock_aim_missing.log 2>&1
	grep -q '^clock_aim: no clock report ' $(LOGS)/clock_aim_missing.log
	@echo "clock-aim-bad: failed as expected"

# The worst reset recovery slack of a revision, over every mode and
# corner of its sign-off report, against the aim of 1 ns that the
# registered release of each region keeps at the slow corner. The
# pending row's key is the check's name.
RECOVERY_AIM     = 1.0
RECOVERY_REPORT ?= $(BUILD)/signoff/$(REVISION)/report.json
RECOVERY_CHECK   = $(PYTHON) scripts/recovery_aim.py --aim $(RECOVERY_AIM)

recovery-aim:
	mkdir -p $(LOGS)
	$(RECOVERY_CHECK) --report $(RECOVERY_REPORT) | tee $(LOGS)/recovery_aim_$(REVISION).log

# A copy of the report with its slow recovery item 10 ns lower, more
# than any recovery slack within the period, must fail on that item
# alone, and a missing report must fail.
recovery-aim-bad:
	mkdir -p $(LOGS)
	$(PYTHON) tests/cases/report_lower_slack.py --report $(RECOVERY_REPORT) \
	  --item recovery/func/slow_1p08V_125C --lower 10.0 --out $(B)/recovery_bad.json
	status=0; $(RECOVERY_CHECK) --report $(B)/recovery_bad.json > $(LOGS)/recovery_aim_bad.log 2>&1 \
	  || status=$$?; test $$status -eq 1
	grep -q '^recovery/func/slow_1p08V_125C .* FAIL$$' $(LOGS)/recovery_aim_bad.log
	test $$(grep -c ' FAIL$$' $(LOGS)/recovery_aim_bad.log) -eq 1
	! $(RECOVERY_CHECK) --report $(B)/missing_report.json > $(LOGS)/recovery_aim_missing.log 2>&1
	grep -q '^recovery_aim: no slack check in ' $(LOGS)/recovery_aim_missing.log
	@echo "recovery-aim-bad: failed as expected"

early: $(B)/5_place.odb
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --early $(B)/5_place.def

# The synthesized netlist, or with EQUIV_STAGE=9_eco the routed one, is
# proved equal to the RTL. Run one stage at a time, since each run
# empties its folder.
EQUIV_STAGE  ?= 1_synth
EQUIV_DIR     = $(B)/equivalence_$(EQUIV_STAGE)

# The RTL ties scan_out low and the chains are stitched after synthesis,
# so the scan outputs are taken off both sides. The scan shift run
# covers the chains.
EQUIV_OFF_PORTS = scan_out

equivalence: $(B)/$(EQUIV_STAGE).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	$(PYTHON) scripts/netlist_drop_port.py --top $(DESIGN_NAME) $(foreach port,$(EQUIV_OFF_PORTS),--port $(port)) \
	  $(B)/$(EQUIV_STAGE).v $(EQUIV_DIR)/in/netlist.v
	cp -r $(B)/synth_stages $(EQUIV_DIR)/in/stages
	$(REFERENCE_CMD) $(REFERENCE_OFF_PORTS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOGS)/equivalence_ref_$(EQUIV_STAGE).log 2>&1
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) > ../logs/equivalence_$(EQUIV_STAGE).log 2>&1

# The RTL of the release before (RTL_BEFORE, a commit), written as a
# reference, against the synthesized netlist of this RTL, with clock
# gates read as enables. make equivalence proves that netlist equal to
# this RTL. Release 1.3's power respin was proved so at commit 6d74bff.
# Release 1.4 changes the labeler's function, so neither target is part
# of make signoff from then on.
RTL_BEFORE      ?= 3d54a69
RTL_EQUIV_NAME  ?= rtl_equivalence
RTL_EQUIV_DIR    = $(B)/$(RTL_EQUIV_NAME)
RTL_EQUIV_NET   ?= $(B)/1_synth.v
RTL_EQUIV_HINTS ?= $(B)/synth_stages
export EQUIV_RTL_JOB

rtl-equivalence: $(RTL_EQUIV_NET)
	rm -rf $(RTL_EQUIV_DIR)
	mkdir -p $(RTL_EQUIV_DIR)/in $(RTL_EQUIV_DIR)/before $(LOGS)
	git archive $(RTL_BEFORE) rtl design.json | tar -x -C $(RTL_EQUIV_DIR)/before
	cd $(RTL_EQUIV_DIR)/before && $(REFERENCE_CMD) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  -o ../in/before.v $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(CURDIR)/$(LOGS)/$(RTL_EQUIV_NAME)_before.log 2>&1
	cp $(RTL_EQUIV_NET) $(RTL_EQUIV_DIR)/in/netlist.v
	cp -r $(RTL_EQUIV_HINTS) $(RTL_EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_RTL_JOB" > $(RTL_EQUIV_DIR)/job.yaml
	cd $$(realpath $(RTL_EQUIV_DIR)) && $(EQUIV_CMD) > ../logs/$(RTL_EQUIV_NAME).log 2>&1

# The metal revision's synthesized netlist reads another revision byte
# and refuses byte offsets, so the job must find it unequal (exit 1).
rtl-equivalence-bad: $(METAL_B)/1_synth.v
	status=0; $(MAKE) rtl-equivalence RTL_EQUIV_NAME=rtl_equivalence_bad RTL_EQUIV_NET=$(METAL_B)/1_synth.v \
	  RTL_EQUIV_HINTS=$(METAL_B)/synth_stages || status=$$?; test $$status -ne 0
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(LOGS)/rtl_equivalence_bad.log
	@echo "rtl-equivalence-bad: failed as expected"

$(B)/$(FINAL_STAGE).v: $(B)/$(FINAL_STAGE).odb

# --------------------------------------------------------------------
# Scan shift and four-state runs
# --------------------------------------------------------------------

SCAN_NETLIST       ?= $(B)/$(FINAL_STAGE).v
FOUR_STATE_NETLIST ?= $(B)/1_synth.v

scan-shift: $(B)/$(FINAL_STAGE).odb
	mkdir -p $(LOGS)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(B)/scan_chains.txt \
	  --work $(B)/scan_shift | tee $(LOGS)/scan_shift.log

# The bad list swaps two flops of chain 3 and drops the last flop of
# chain 7. The run must fail on exactly those two chains.
scan-shift-bad: $(B)/$(FINAL_STAGE).odb
	mkdir -p $(LOGS) $(B)/scan_shift_bad
	awk -f tests/cases/scan_bad_chains.awk $(B)/scan_chains.txt > $(B)/scan_shift_bad/chains.txt
	status=0; $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(B)/scan_shift_bad/chains.txt \
	  --work $(B)/scan_shift_bad > $(LOGS)/scan_shift_bad.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^chain   3 .* FAIL  position 100 ' $(LOGS)/scan_shift_bad.log
	grep -q '^chain   7 .* FAIL  pattern returned after' $(LOGS)/scan_shift_bad.log
	test $$(grep -c '^chain .* FAIL' $(LOGS)/scan_shift_bad.log) -eq 2
	@echo "scan-shift-bad: failed as expected"

four-state: $(B)/1_synth.v
	mkdir -p $(LOGS)
	scripts/four_state.sh -o $(B)/four_state_rtl | tee $(LOGS)/four_state_rtl.log
	scripts/four_state.sh -o $(B)/four_state_netlist -n $(FOUR_STATE_NETLIST) | tee $(LOGS)/four_state_netlist.log

# The bad copy of the skid buffer loses the reset of out_valid, and the
# run must report rec_valid.
four-state-bad:
	mkdir -p $(LOGS) $(B)/four_state_bad
	sed -f tests/cases/four_state_bad.sed rtl/cls_skid.sv > $(B)/four_state_bad/cls_skid.sv
	! cmp -s rtl/cls_skid.sv $(B)/four_state_bad/cls_skid.sv
	status=0; scripts/four_state.sh -o $(B)/four_state_bad -r rtl/cls_skid.sv=$(B)/four_state_bad/cls_skid.sv \
	  > $(LOGS)/four_state_bad.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^output rec_valid .*unknown' $(LOGS)/four_state_bad.log
	@echo "four-state-bad: failed as expected"

# --------------------------------------------------------------------
# Mutant proofs
# --------------------------------------------------------------------

# Survivors of the mutant draw that no port shows are proved equal at
# the ports of the module that holds them, which is enough for the
# block's ports. The label table's proof reads a behavioral model of
# its macro on both sides. The labeler's proof needs an invariant,
# because the mutant differs in registers that no output reads, and it
# reads the clock gate cell's model so that its latch is seen.
LABEL_MODEL     = tests/proofs/RM_IHPSG13_2P_256x16_c2_bm_bist.sv
LABEL_PROOF     = -t cls_resolver -m $(LABEL_MODEL) -k test_mode=0
LABELER_RELAX   = g_late_reg[*].copy_valid,head_flag,g_row_group[*].group_flag,nw_flag
LABELER_PROOF   = -t cls_labeler -m tb/sg13g2_slgcp_1.sv -i tests/proofs/labeler_empty_flags.svh \
                  -r '$(LABELER_RELAX)'

mutant-proofs:
	scripts/mutant_proof.sh -p tests/cases/label_parent_bit0_low.patch $(LABEL_PROOF)
	scripts/mutant_proof.sh -p tests/cases/labeler_continuation_relabel.patch $(LABELER_PROOF)

# A label table tail bit, a fold at every continuation pixel and a
# clock gate that never opens reach the ports, and each proof must find
# the difference.
mutant-proofs-bad:
	mkdir -p $(LOGS)
	status=0; scripts/mutant_proof.sh -p tests/cases/label_tail_bit0_low.patch $(LABEL_PROOF) \
	  > $(LOGS)/mutant_proof_bad_tail.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^MUTANT PROOF FAIL label_tail_bit0_low: cls_resolver differs' $(LOGS)/mutant_proof_bad_tail.log
	status=0; scripts/mutant_proof.sh -p tests/cases/labeler_fold_always.patch $(LABELER_PROOF) \
	  > $(LOGS)/mutant_proof_bad_fold.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^MUTANT PROOF FAIL labeler_fold_always: cls_labeler differs' $(LOGS)/mutant_proof_bad_fold.log
	status=0; scripts/mutant_proof.sh -p tests/cases/labeler_run_gate_closed.patch $(LABELER_PROOF) \
	  > $(LOGS)/mutant_proof_bad_gate.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^MUTANT PROOF FAIL labeler_run_gate_closed: cls_labeler differs' $(LOGS)/mutant_proof_bad_gate.log
	@echo "mutant-proofs-bad: failed as expected"

# The kit and the flow's platform files are found through PDK_ROOT and
# FLOW_HOME, which the installed tools set.
tools-check:
	@for tool in signoff $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@test -n "$(PDK_ROOT)" && test -d "$(PDK_ROOT)/ihp-sg13g2" || \
	  { echo "tools-check: PDK_ROOT does not hold ihp-sg13g2"; exit 1; }
	@test -n "$(FLOW_HOME)" && test -d "$(FLOW_HOME)/platforms/ihp-sg13g2" || \
	  { echo "tools-check: FLOW_HOME does not hold platforms/ihp-sg13g2"; exit 1; }

model:
	$(MAKE) -C model/murphi

bench:
	scripts/run_bench.sh

# With one free-map entry of every strip always taken, the list holds
# 255 pixels, and the list-full testbench must see the dropped pixel.
# With the deferred pass accepting a pix_sof in its last cycle, the
# 269th after the full frame, only the deferred edge case must fail.
bench-bad:
	mkdir -p $(LOGS)
	status=0; scripts/run_bench.sh -o $(B)/bench_bad -b -S -p tests/cases/free_map_entry46_taken.patch \
	  > $(LOGS)/bench_bad.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^BENCH ERROR .*strip 0 LIST_MIN_FREE reads 1, expected 0' $(B)/bench_bad/logs/verilator_tb_list_full_zero.log
	status=0; scripts/run_bench.sh -o $(B)/bench_bad_edge -b -S -p tests/cases/deferred_refusal_one_short.patch \
	  > $(LOGS)/bench_bad_edge.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^BENCH ERROR .*deferred edge: strip 0 SAMPLES_DROPPED reads' $(B)/bench_bad_edge/logs/verilator_tb_labeler_limits_zero.log
	! grep '^BENCH ERROR' $(B)/bench_bad_edge/logs/verilator_tb_labeler_limits_zero.log | grep -v ' deferred edge: '
	@echo "bench-bad: failed as expected"

# The whole sign-off on the GDS, then the project's own checks that it
# does not make, for the base, the late change revision and the metal
# revision. After a change that moves the main figures,
# SIGNOFF_ARGS=--record renews runs/signoff.csv. Not part of CI, since
# the decks take half an hour a revision.
signoff: $(B)/$(DESIGN_NAME).gds
	signoff run $(SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) recovery-aim || $(call listed_miss,recovery-aim)
	$(MAKE) recovery-aim-bad
	$(MAKE) scan-shift scan-shift-bad four-state four-state-bad check-floorplan check-floorplan-bad clock-report-bad
	$(MAKE) mutant-proofs mutant-proofs-bad bench-bad
	$(MAKE) clock-report || $(call listed_miss,clock-skew)
	$(MAKE) clock-aim || $(call listed_miss,clock-aim)
	$(MAKE) clock-aim-bad
	$(MAKE) equivalence EQUIV_STAGE=$(FINAL_STAGE)
	$(MAKE) handoff check-views check-views-bad
	$(MAKE) eco-gds
	signoff run signoff/bauru_cls_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) recovery-aim REVISION=bauru_cls_eco || $(call listed_miss,recovery-aim)
	$(MAKE) eco-equivalence eco-equivalence-bad eco-disturbed eco-disturbed-bad
	$(MAKE) handoff check-views REVISION=bauru_cls_eco
	$(MAKE) metal-gds metal-sources metal-synth
	signoff run $(METAL_SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) recovery-aim REVISION=bauru_cls_metal || $(call listed_miss,recovery-aim)
	$(MAKE) metal-slack-check metal-slack-check-bad
	$(MAKE) metal-masks metal-masks-bad metal-masks-wire metal-equivalence metal-scan-shift metal-four-state
	$(MAKE) handoff check-views REVISION=bauru_cls_metal
	$(MAKE) doc-tables-check doc-tables-check-bad port-loads-check port-loads-check-bad

ci:
	.ci/run

# The sequence that CI runs, each step failing the whole. The layout
# checks fail on an unconstrained endpoint, an exception that matches
# nothing, an illegal macro, an unconnected supply, an open or unrouted
# net, a router violation or negative slack, unless signoff/pending
# lists the item. A project check whose miss is listed there under its
# own key is run and printed, and does not stop the sequence.
LAYOUT_CHECKS = placement,macros,grid,routing,antenna,sdc,constrained,exceptions,clocks,slack
listed_miss   = grep -q '^$(1) ' signoff/pending

# The function checks need no layout, so they run beside the layout
# sequence, on cores of their own. Each sign-off run has its own
# folder, since a run empties its folder first.
FUNCTION_THREADS ?= 6

ci-checks:
	mkdir -p $(LOGS)
	$(MAKE) -j2 --output-sync=line ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CFG) -j $(FUNCTION_THREADS) --only lock,design,bench,coverage --out $(BUILD)/signoff_function_ci
	signoff run $(SIGNOFF_CFG) -j $(FUNCTION_THREADS) --only mutants --out $(BUILD)/signoff_mutants_ci
	$(MAKE) mutant-proofs THREADS=$(FUNCTION_THREADS)
	$(MAKE) mutant-proofs-bad THREADS=$(FUNCTION_THREADS)
	$(PYTHON) -m unittest discover -s model
	$(MAKE) metal-sources
	cd $(METAL_SRC) && $(PYTHON) -m unittest discover -s model
	signoff run $(METAL_SIGNOFF_CFG) -j $(FUNCTION_THREADS) --only bench --out $(BUILD)/signoff_metal_bench_ci

ci-layout:
	$(MAKE) eco
	$(MAKE) early
	$(MAKE) power-sources-check
	$(MAKE) power-sources-check-bad
	signoff run $(SIGNOFF_CFG) -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/signoff_layout_ci
	$(MAKE) recovery-aim RECOVERY_REPORT=$(BUILD)/signoff_layout_ci/report.json || $(call listed_miss,recovery-aim)
	$(MAKE) recovery-aim-bad RECOVERY_REPORT=$(BUILD)/signoff_layout_ci/report.json
	$(MAKE) equivalence EQUIV_STAGE=$(FINAL_STAGE)
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) scan-shift
	$(MAKE) scan-shift-bad
	$(MAKE) four-state
	$(MAKE) four-state-bad
	$(MAKE) clock-report || $(call listed_miss,clock-skew)
	$(MAKE) clock-report-bad
	$(MAKE) clock-aim || $(call listed_miss,clock-aim)
	$(MAKE) clock-aim-bad
	$(MAKE) eco-revision
	$(MAKE) doc-tables-check
	$(MAKE) doc-tables-check-bad
	$(MAKE) port-loads-check
	$(MAKE) port-loads-check-bad
	signoff run signoff/bauru_cls_eco.toml -j $(THREADS) --only frozen,antenna,slack --out $(BUILD)/signoff_eco_ci
	$(MAKE) recovery-aim REVISION=bauru_cls_eco RECOVERY_REPORT=$(BUILD)/signoff_eco_ci/report.json \
	  || $(call listed_miss,recovery-aim)
	$(MAKE) eco-equivalence
	$(MAKE) eco-disturbed
	$(MAKE) metal-gds
	$(MAKE) metal-masks
	$(MAKE) metal-masks-bad
	signoff run $(METAL_SIGNOFF_CFG) -j $(THREADS) --only frozen,slack --out $(BUILD)/signoff_metal_ci
	$(MAKE) recovery-aim REVISION=bauru_cls_metal RECOVERY_REPORT=$(BUILD)/signoff_metal_ci/report.json \
	  || $(call listed_miss,recovery-aim)
	$(MAKE) metal-slack-check metal-slack-check-bad METAL_SLACK_BASE=$(BUILD)/signoff_layout_ci/report.json \
	  METAL_SLACK_REVISION=$(BUILD)/signoff_metal_ci/report.json

clean:
	rm -rf $(B)
