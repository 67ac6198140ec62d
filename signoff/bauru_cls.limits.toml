# ------------------------------------------------------------------
# bauru_cls.limits.toml
# Sign-off limits of the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 212000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------

[timing]
max_delay_ns = 6.4

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.4
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "apb_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.6, 0.6]
optional       = true

# ------------------------------------------------------------------
# Port budgets by interface
# ------------------------------------------------------------------

[[timing.port]]
name     = "pix_*"
modes    = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name     = "rec_ready"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["apb_addr", "apb_sel", "apb_enable", "apb_write", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr"]
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_electrons_per_100_pixels"
min    = 1.0

[[goal]]
figure = "bench_record_latency_cycles"
max    = 360

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Die bounding box of the L at the starting utilization of 62%,
# 3,307.68 x 1,852.20 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 6130000
