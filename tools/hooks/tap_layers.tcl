# ====================================================================
# tap_layers.tcl
# Router layers of the metal revision's tap nets
# ====================================================================

# The metal revision joins its refusal to the APB error term and may
# change Metal1 to Metal3 alone, so the base routes that net there. The
# setting also holds for the nets behind any buffer that repair adds.
set_net_routing -layers Metal2-Metal3 [get_nets u_apb_regs.error]
