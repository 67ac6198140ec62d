# ====================================================================
# four_state_bad.sed
# Skid buffer without the reset of out_valid
# ====================================================================

# Applied to rtl/cls_skid.sv for the four-state bad case. The output
# register's valid flag then powers up X and holds it while rec_ready is
# low, so the run must report rec_valid.
/^      out_valid   <= 1'b0;$/d
