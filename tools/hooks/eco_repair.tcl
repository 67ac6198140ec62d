# ====================================================================
# eco_repair.tcl
# Router repair of the record revision's port paths
# ====================================================================

# Before detailed routing the router's setup repair also sizes down
# every cell with slack for area, which took 12,000 cells of the frozen
# base in a trial. Here no cell is made smaller, none moves and no
# register is copied.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_size_down -skip_cell_moves \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap \
  -copy_registers off
