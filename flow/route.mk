# ====================================================================
# route.mk
# Routing settings of bauru_cls
# ====================================================================

# --------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------

# Share of each layer's tracks that global routing leaves free. Metal2
# gives up most, since the cells' pins crowd it.
export GRT_ADJUST_M2      = 0.65
export GRT_ADJUST_M3      = 0.5
export GRT_ADJUST_UPPER   = 0.15
export GRT_REPAIR_PASSES  = 200
export ANTENNA_MARGIN     = 15

# --------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------

export DRT_ANTENNA_ROUNDS = 2
export RCX_RULES          = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export RC_SCALE_SLOW      = 1.12
export RC_SCALE_FAST      = 0.88
export PYTHON             ?= python3

# --------------------------------------------------------------------
# Repair margins
# --------------------------------------------------------------------

# Setup slack lost from the global routing estimate to extraction was
# 0.27 ns in the first calibrated run, so repair before routing aims
# that much higher.
export GRT_SETUP_MARGIN   = 0.3

# The ECO repairs on nominal extraction, and the slow corner's 12% more
# capacitance cost up to 0.45 ns on the longest nets.
export ECO_SETUP_MARGIN   = 0.45

# The last round repairs on the scaled corner SPEF itself, so a small
# margin covers what rerouting the touched nets moves.
export ECO_CORNER_MARGIN  = 0.1

# The last round's sizing of slow drivers (flow/eco.tcl): paths within
# this much of their required time, and output slews above this
export ECO_SIZE_MARGIN    = 0.3
export ECO_SIZE_SLEW      = 0.3

# Capacitance limits are kept this many percent in hand in the repair
# after that sizing.
export ECO_SIZE_CAP_MARGIN = 5
export ECO_CORNER_ROUNDS  = 2

# Rerouting a round's hold buffers can eat most of the hold margin at a
# macro input (+0.006 ns at sign-off once), so a round also runs while
# the fast corner's hold is under this floor.
export ECO_HOLD_FLOOR     = 0.05
