# Global route of a saved stage from scratch, with the flow's settings
#
# The flow's report after timing repair can hold the markers of an earlier
# route, so the overflow is judged on a route of its own. ROUTE_ADJUSTMENT,
# if set, replaces the flow's reserve (the self-test routes with a larger
# one, which must overflow).

read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ROUTE_LAYERS_TCL)
if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
}
global_route -congestion_iterations 100 -allow_congestion -verbose
