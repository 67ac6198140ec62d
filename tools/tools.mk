# ====================================================================
# tools.mk
# Tool commands and options for each step
# ====================================================================

THREADS          ?= 8

# Commands that CI expects on the path
TOOL_COMMANDS     = gatesyn laypnr poppy eqcheck

# --------------------------------------------------------------------
# Synthesis step
# --------------------------------------------------------------------

SYNTH_TOOL        = gatesyn
SYNTH_SCRIPT      = tools/synth.tcl
SYNTH_CMD         = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
REFERENCE_CMD     = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) --threads $(THREADS)

# --------------------------------------------------------------------
# Layout step
# --------------------------------------------------------------------

LAYOUT_TOOL       = laypnr
LAYOUT_CMD        = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# --------------------------------------------------------------------
# Simulation step
# --------------------------------------------------------------------

SIM_TOOL          = poppy
SIM_CMD           = $(SIM_TOOL) sim

# --------------------------------------------------------------------
# Equivalence step
# --------------------------------------------------------------------

EQUIV_TOOL        = eqcheck
EQUIV_WALL        = 1200

# Ports that the netlist drives and the RTL does not
REFERENCE_OFF_PORTS = $(foreach port,$(EQUIV_OFF_PORTS),--remove-port $(port))

# Scan is held off and its outputs are taken off both sides. The two
# clocks are asynchronous, so the pulse rule is turned off and the
# crossings are left to the sign-off crossing check.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

EQUIV_CMD         = $(EQUIV_TOOL) --config job.yaml

# The late change against the frozen base: both are routed netlists with
# the same registers, so they are paired one to one in every mode, scan
# included, and the pulse rule stays on. Each region's reset stage
# passes its input by in test mode, and that input is the synchronizer's
# own test bypass, so the synchronizer's output meets every region clear
# through two muxes on test_mode that never both select it. The checker
# refuses such logic before a clear unless it is allowed, and both
# netlists carry it from the RTL.
define EQUIV_ECO_JOB
input_paths: ['in/base.v', 'in/revision.v']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]
registers: paired
clock: ['clk', 'apb_clk']
logic_that_cancels: allow
threads: $(THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# The search of this job depends on its thread count: it proved the
# gated RTL at 4 threads twice and ran out of its budget at 8, so the
# count is held at 4.
EQUIV_RTL_THREADS = 4

# The RTL of the release before, written as a reference, against the
# synthesized netlist of this RTL, which make equivalence proves equal
# to this RTL. Clock gates stand for enables, so a register that a gate
# now holds is compared with the same register loaded by an enable.
# Registers are matched freely, since this RTL renames the ones that
# moved behind gates.
define EQUIV_RTL_JOB
input_paths:
  - ['in/before.v', 'in/before.v.boxes']
  - ['in/netlist.v', 'in/before.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: ['clk', 'apb_clk']
control_rule: off
constants: {test_mode: 0}
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $(EQUIV_RTL_THREADS)
budget_wall_s: $(EQUIV_WALL)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# --------------------------------------------------------------------
# Hooks
# --------------------------------------------------------------------

export REPAIR_HOOK        = tools/hooks/repair.tcl
export ROUTED_REPAIR_HOOK = tools/hooks/routed_repair.tcl
export ECO_REPAIR_HOOK    = tools/hooks/eco_repair.tcl
export TAP_LAYER_HOOK     = tools/hooks/tap_layers.tcl
