# ----------------------------------------------------------------------------
# global_route.tcl : global route, repair on routed estimates
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/tree.tcl
source $root/flow/lib/outline.tcl

# The tree exists, so the flow SDC is read once with the clocks propagated.
set ::clock_tree_built 1
load_stage 4_cts.odb
set reports $build/reports

# ============================================================================
# Layers
# ============================================================================

# Clocks stay off M2 and M3, where the register pins crowd the tracks.
set clock_layer_min M4
set_routing_layers -signal $route_layer_min-$route_layer_max \
    -clock $clock_layer_min-$route_layer_max
set_global_routing_layer_adjustment $route_layer_min-$route_layer_max 0.25

# ============================================================================
# Global route
# ============================================================================

# An overflow stops the stage; the congestion report names the tiles.
set congestion $reports/5_1_congestion.rpt
pin_access
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    save_stage 5_1_grt_failed.odb
    error "global route overflows: $message (see $congestion)"
}

# ============================================================================
# Repair on routed parasitics
# ============================================================================

estimate_parasitics -global_routing
report_clock_slack $reports/5_1_prerepair.rpt ss

repair_design -slew_margin $design_margin -cap_margin $design_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_slack $reports/5_1_grt_slack.rpt ss
report_overall_slack $reports/5_1_grt_slack.rpt ss
report_overall_slack $reports/5_1_grt_slack.rpt ff
report_hold_slack $reports/5_1_grt_hold.rpt {ff ss}
puts "hold buffers [count_prefixed hold]"
vt_share $reports/5_1_grt_vt.rpt
report_size $reports/5_1_grt_size.rpt

save_stage 5_1_grt.odb
