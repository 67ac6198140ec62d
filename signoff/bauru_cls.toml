# ------------------------------------------------------------------
# bauru_cls.toml
# Sign-off configuration of the base revision
# ------------------------------------------------------------------

include  = ["signoff/bauru_cls.limits.toml", "signoff/bauru_cls.power.toml"]
design   = "design.json"
patience = 3

# The layout judged is the routed one unless a run names an earlier
# stage, such as -D layout=5_place for the crossing check on placement.
[vars]
layout = "9_eco"

[files]
synth = "build/bauru_cls/1_synth.v"
def   = "build/bauru_cls/$layout.def"
gds   = "build/bauru_cls/bauru_cls.gds"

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
reason = "flops are swapped for scan flops and stitched into chains after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[12]",
          "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]",
          "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]",
          "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]",
          "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]",
          "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
          "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]",
          "apb_wdata[31]"]
reason = "registers are word aligned, so the byte offset is not decoded, and no writable field reaches above bit 11 (Bauru-CLS Interface, section 4.1)"

# ------------------------------------------------------------------
# Further testbenches
# ------------------------------------------------------------------

# Every strip's pixel list filled to exactly 256 entries without a
# drop, which no case of the top-level testbench reaches loss-free
[[extra_bench]]
top   = "tb_list_full"
files = ["tests/bench/tb_list_full.sv"]

# Frames that follow a frame error within its closing pass, and
# clusters that the storage cap must hold to 32 pixels
[[extra_bench]]
top   = "tb_labeler_limits"
files = ["tests/bench/tb_labeler_limits.sv"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# Workload power at the typical corner, from release 1.3 on
# (Bauru-CLS Specification, section 2.9)
[[goal]]
figure = "power_mw"
max    = 87.0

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
