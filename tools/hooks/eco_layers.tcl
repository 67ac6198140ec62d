# ====================================================================
# eco_layers.tcl
# Router layers of the record revision's long nets
# ====================================================================

# The layers hold for the nets behind any buffer that repair adds
# later, and the detailed router keeps to them outside the pin access.
set_net_routing -layers $::env(RECORD_ROUTING_LAYERS) $record_nets
