# The trunk keeps to M6 and M7, where its wires are fastest and the estimates price them so.
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
