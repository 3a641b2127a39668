# laypnr's own hold of B1's changed nets on the ECO's layers, sourced by flow/b1_eco.tcl.
set_net_routing -layers $::eco_layers [get_nets $::eco_limited]
