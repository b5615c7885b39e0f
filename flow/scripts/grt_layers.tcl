# Global-route capacity by layer, set just before global routing
#
# The stock 0.25 on every layer left the lane's wire on M2 to M4 (81, 109
# and 85 mm) and only 19 mm on M5 and M6, and the router's first pass then
# met 20,610 violations, nearly all on M2 and M3 (end-of-line keep-out,
# spacing and shorts at the cells' pins), and took 2 h 9 min (r12). Less
# room on M2 and M3 pushes the longer nets up, where the pitch is free. The
# placer keeps the floorplan's stock setting, so that it does not inflate
# cells for room that only the router lacks.

set grt_adjustment {M2 0.55 M3 0.45 M4 0.3 M5 0.1 M6 0.1 M7 0.1}
set grt_top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
foreach {layer value} $grt_adjustment {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {[$tech_layer getRoutingLevel] > [$grt_top getRoutingLevel]} {
        continue
    }
    set_global_routing_layer_adjustment $layer $value
}

# After the flow's timing repair at global route, the paths with a narrow
# hold window get their SLVT padding (flow/scripts/hold_window.tcl). The
# flow's global-route step has no hook after its repair, so the repair's
# helper is wrapped; the step's detailed placement and incremental routing
# follow it as before.
if {[info exists ::env(HOLD_WINDOW_REPAIR)] && $::env(HOLD_WINDOW_REPAIR)
        && [info commands ::flow_repair_timing_helper] eq ""} {
    source $::env(FLOW_DIR)/scripts/hold_window.tcl
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::flow_repair_timing_helper {*}$args
        hold_window_repair $::env(HOLD_SLACK_MARGIN) 30 4 {estimate_parasitics -global_routing}
    }
}
