# HOLD REPAIR
set eco_hold_setup_margin 30          ;# ps of setup slack that a hold buffer must leave

# REROUTE
# The router stopped on a pin without an access point
# (u_registers.dropped_mpdus[13]_reg/SE, on a net that the repair had not
# touched), and the retry with that net's wires taken out stayed at 776 shorts
# and end-of-line markers on M2 and M3 through 64 passes (run merge-route-14).
# Every signal net is therefore routed again from its guides, as in the top.
set eco_reroute_every_net 1
