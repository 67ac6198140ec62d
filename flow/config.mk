# ====================================================================
# config.mk
# Layout settings of bauru_cls by stage
# ====================================================================

export DESIGN_NAME        = bauru_cls
export PLATFORM           = ihp-sg13g2

# --------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------

# The cell and technology views are the platform's copies, which
# sign-off reads too. Its technology LEF names other via rules than the
# kit's own, and a DEF made with one does not read with the other.
KIT_CELLS                 = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM                  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS                    = RM_IHPSG13_2P_256x16_c2_bm_bist \
                            RM_IHPSG13_2P_256x32_c2_bm_bist \
                            RM_IHPSG13_1P_256x32_c2_bm_bist

export TECH_LEF           = $(KIT_CELLS)/lef/sg13g2_tech.lef
export SC_LEF             = $(KIT_CELLS)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS    = $(foreach m,$(MACROS),$(KIT_SRAM)/lef/$(m).lef)
export SLOW_LIB_FILES     = $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES     = $(KIT_CELLS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(foreach m,$(MACROS),$(KIT_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)

# Wire values for the estimates before extraction, per um in kohm and
# pF. The technology LEF's own values leave out coupling, and a routed
# trial then lost 0.8 ns of slack from global routing to extraction.
# These were fitted to that trial's extracted slack.
export WIRE_RES_SIGNAL    = 1.0e-3
export WIRE_CAP_SIGNAL    = 1.5e-4

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

export SYNTH_KEEP_MODULES ?= cls_strip cls_merger cls_record_fifo cls_apb_regs cls_config cls_skid \
                             cls_ram_acc cls_ram_label cls_ram_pixel

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

export PLACE_SITE         = CoreSite
export CORE_UTILIZATION   = 62
# Release 1.3 keeps the outline of release 1.2, which was sized from
# 2,237,910 um2 of synthesized cells at 62% (runs/2026-12-24_release_1_2.rst).
export OUTLINE_CELL_AREA  = 2237910
export CORE_ASPECT_RATIO  = 1.8
export NOTCH_WIDTH_SHARE  = 0.3333333
export NOTCH_HEIGHT_SHARE = 0.4
export CORE_MARGIN        = 10.08 11.34
export STRIP_COLUMNS      = 3
export STRIP_COLUMN       = 0 1 2
export CLOCK_PIN_COLUMN   = 1
export MACRO_PLACE_HALO   = 20
export CHANNEL_HALO       = 5
export ACC_CHANNEL        = 100
export MACRO_PAIR_GAP     = 20
export RECORD_PIN_SPAN    = 300
export APB_REGION         = 200
export GUIDE_DENSITY      = 0.55
export MIN_ROUTING_LAYER  = Metal1
export MAX_ROUTING_LAYER  = Metal5
export HOR_PIN_LAYER      = Metal3
export VER_PIN_LAYER      = Metal2

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

# The block's share of the 3% drop limit is 1% (12 mV at 1.2 V). Fed
# at the crossings of top-level TopMetal2 straps 150 um apart for each
# net, VDD drops 1.76 mV on the workload (sign-off run 5). The straps
# are this wide for current density and for the stacked vias down to
# the rails.
export RAIL_WIDTH         = 0.44
export TM1_STRAP_WIDTH    = 4.0
export TM1_STRAP_PITCH    = 151.2
export M5_STRAP_WIDTH     = 2.0
export M5_STRAP_PITCH     = 204.12
export MACRO_STRAP_WIDTH  = 2.0
export MACRO_STRAP_PITCH  = 20.0

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

export SCAN_CHAINS        = 32
export SCAN_MAX_LENGTH    = 1000
export SCAN_CELL          = sg13g2_sdfrbpq_1
export SCAN_SYNC_FIRST_STAGE = [.]stage1\y

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PLACE_DENSITY      = 0.72
export MIN_SIGNAL_LAYER   = Metal2
export DONT_USE_CELLS     = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* \
                            sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_* \
                            sg13g2_antennanp sg13g2_dfrbp_* sg13g2_sdfbbp_1
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.1

# Planned trees of the reset release nets (flow/reset_tree.tcl): at most
# eight loads a buffer, the Liberty fanout limit, with the leaf, inner
# and root sizes below.
export RESET_TREE_FANOUT    = 8
export RESET_TREE_LEAF_CELL = sg13g2_buf_4
export RESET_TREE_CELL      = sg13g2_buf_8
export RESET_TREE_ROOT_CELL = sg13g2_buf_16

# --------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------

# Clusters stand on a checkerboard whose pitch is the distance less a
# margin for clusters moved off macros and for the 10 um sampling of
# the rows that finds the holes. The distance is counted along x and y
# from the cluster's centre.
export SPARE_DISTANCE     = 150
export SPARE_PITCH        = 140
export SPARE_MARGIN       = 5
export SPARE_FENCES       = output_stage record_output apb

# From release 1.3 on, the clusters stand where release 1.2 placed
# them, so that the base keeps its spare cells through a respin. The
# file is written by scripts/spare_places.py from that release's
# routed DEF.
export SPARE_PLACES       = flow/spare_places.txt

# --------------------------------------------------------------------
# Clock aims
# --------------------------------------------------------------------

# Aims at every corner, below the specification's limits of 3.0 ns of
# insertion delay and 0.6 ns of skew
export CLOCK_AIM_INSERTION = 2.8
export CLOCK_AIM_SKEW      = 0.5

# The routed ECO sizes tree cells until the latest sink at the slow
# corner is this far ahead of the insertion aim, which keeps the
# rerouting of the touched nets in hand.
export ECO_CLOCK_HAND      = 0.04

# --------------------------------------------------------------------
# Clock tree and routing
# --------------------------------------------------------------------

# The trunk from the clk pin to the taps is placed by the flow, and the
# tree builder works below the taps only. Three levels of halving give
# eight taps of about 2,500 sinks.
export CTS_TRUNK_CELL     = sg13g2_buf_16
export CTS_TAP_CELL       = sg13g2_buf_16
export CTS_TRUNK_SPACING  = 600
export CTS_TAP_LEVELS     = 3
export CTS_BUF_LIST       = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CTS_CLUSTER_SIZE   = 8
export CTS_MAX_SKEW       = 0.3

# Cells that set back an early tap, fastest first
export CTS_PAD_CELLS      = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4

# Macros are clocked this far ahead of their read data capture flops,
# the mean by which routing delayed them against those flops.
export CTS_MACRO_ADVANCE  = 0.04

# Cell that drives a macro's clock pins, whether a leaf of the tree or
# a cell of the macro's own
export CTS_MACRO_CELL     = sg13g2_buf_8

# A macro clocked more than this beyond CTS_MACRO_ADVANCE ahead of its
# capture flops is set back by cells of CTS_PAD_CELLS.
export CTS_MACRO_SPREAD   = 0.1

# Distance along x and y from a macro to the driver of the free-running
# leaf that may clock it. It was 300 um up to release 1.2. From release
# 1.3 most of the labeler's and pixel list's registers sit behind gates,
# so the free-running tree has fewer leaves, and a strip's accumulator
# macro found none within 300 um that reaches it ahead of its capture
# flops.
export CTS_MACRO_REACH    = 450

export FILL_CELLS         = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
