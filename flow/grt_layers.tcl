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

# M2 is closed in the strips between the die edge and the core. Those strips
# hold no cells, rails or stacks, and the memories block M1 to M4 above them,
# so the global router used the strip below the memory row as a free lane:
# replay-buffer read-data nets ran up to 194 um along it on M2, the most
# resistive signal layer (502.9 ps in one net, run 025b). Closing M2 alone
# took the worst slack at global route from -216.9 to -84.9 ps (run 025e);
# closing M2 and M3, and M4 on the north and south sides, gave -173.0 ps
# (run 025d), since nets to the south pins then crowd the channels between
# the memories.
proc close_margin_strips {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dx0 [expr {double([$die xMin]) / $dbu}]
  set dy0 [expr {double([$die yMin]) / $dbu}]
  set dx1 [expr {double([$die xMax]) / $dbu}]
  set dy1 [expr {double([$die yMax]) / $dbu}]
  set cx0 [expr {double([$core xMin]) / $dbu}]
  set cy0 [expr {double([$core yMin]) / $dbu}]
  set cx1 [expr {double([$core xMax]) / $dbu}]
  set cy1 [expr {double([$core yMax]) / $dbu}]
  set strips [dict create \
    south [list $dx0 $dy0 $dx1 $cy0] north [list $dx0 $cy1 $dx1 $dy1] \
    west [list $dx0 $dy0 $cx0 $dy1] east [list $cx1 $dy0 $dx1 $dy1]]
  dict for {side box} $strips {
    set_global_routing_region_adjustment $box -layer M2 -adjustment 1.0
  }
}
close_margin_strips
