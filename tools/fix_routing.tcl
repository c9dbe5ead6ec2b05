# hook of the fix stage (flow/fix.tcl): the router's own command that holds the nets whose pins the
# fix changes ($fix_nets) to the fix's layers, which the global and detailed routers then keep to
set_net_routing -layers $fix_bottom_layer-$fix_top_layer [get_nets $fix_nets]
