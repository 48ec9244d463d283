# Global-route capacities, shared by the global-route, repair and ECO stages
# (sourced by flow/grt.tcl, flow/repair.tcl and eco/eco.tcl).
#
# The overflow left at placement is horizontal, on M2, M4 and M6, in the
# middle of the die (run 006), so M4 and M6 are derated less. M2 and M3 are
# derated more: end-of-line keep-outs and shorts on M2 are the largest group
# of the detailed router's first pass (14,901 of 61,679 in run 022), and with
# M2 at 0.45 and M3 at 0.5 the router's second and third passes left 38% and
# 45% fewer violations in a window of the die, for an overflow of 18 on the
# full design (run 015d).
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
