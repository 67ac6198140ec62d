# ====================================================================
# repair.tcl
# Router repair settings for global routing and ECO
# ====================================================================

# The default price of area per unit of period stops setup repair after
# extraction with about a hundred endpoints still 0.1 ns short.
set_opt_config -area_per_period 20
