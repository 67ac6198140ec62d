# ------------------------------------------------------------------
# bauru_cls_metal.toml
# Sign-off configuration of the metal revision
# ------------------------------------------------------------------

include  = ["signoff/bauru_cls.limits.toml", "signoff/bauru_cls.power.toml"]
design   = "eco/metal/design.json"
patience = 3

# The reference of the equivalence check is the patched RTL,
# synthesized again. The layout is the base's, rewired.
[files]
synth = "build/bauru_cls_metal/1_synth.v"
def   = "build/bauru_cls_metal/revision.def"
gds   = "build/bauru_cls_metal/bauru_cls_metal.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# A release of a block this size runs the kit's main rules without the
# extra ones, which took 93 minutes of the first whole run and found
# nothing there.
[decks]
extra_rules = false

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement of the base"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_wdata[12]",
          "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]",
          "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]",
          "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]",
          "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]",
          "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
          "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]",
          "apb_wdata[31]"]
reason = "no writable field reaches above bit 11 (Bauru-CLS Interface, section 4.1)"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through cls_reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_request", "u_apb_regs.snapshot_request"]
reason = "four-phase requests from apb_clk, each through cls_sync in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.config_ack", "u_config.config_wanted", "u_config.snapshot_ack"]
reason = "acknowledge and request levels from clk, each through cls_sync on the APB side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2"]
reason = "released core reset (net core_reset_n), read as a level through cls_sync for STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_threshold"]
reason = "held configuration, captured by the core only on a rising synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config.snapshot_*"]
reason = "counter snapshot, read on the APB side only after the synchronized acknowledge"

# ------------------------------------------------------------------
# Further testbenches
# ------------------------------------------------------------------

# Every strip's pixel list filled to exactly 256 entries without a
# drop, as in the base's configuration
[[extra_bench]]
top   = "tb_list_full"
files = ["tests/bench/tb_list_full.sv"]

# Frame restarts and the storage cap, as in the base's configuration
[[extra_bench]]
top   = "tb_labeler_limits"
files = ["tests/bench/tb_labeler_limits.sv"]

# ------------------------------------------------------------------
# Ports outside the specification's budgets
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = "pix_*"
modes    = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name     = "rec_ready"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "rec_*"
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr"]
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# ------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------

# The revision is wired on Metal1 to Metal3 and their vias alone, so
# every cell, the clock tree, the pins and each upper mask stay as the
# base has them.
[frozen]
start  = "build/bauru_cls/9_eco.def"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change reuses the base's front-end masks and every mask above Metal3 (Bauru-CLS Specification, section 3.7)"

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0
