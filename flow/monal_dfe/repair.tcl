# ----------------------------------------------------------------------------
# repair.tcl : placed repair, legalization and placement reports
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/outline.tcl
source $root/flow/lib/mirror.tcl

load_stage 3_1_global.odb
set reports $build/reports

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin $design_margin -cap_margin $design_margin

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
puts "mirrored [mirror_cells] cells"
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_slack $reports/3_place_slack.rpt ss
file delete $reports/3_place_paths.rpt
report_worst_paths $reports/3_place_paths.rpt ss
vt_share $reports/3_place_vt.rpt
report_size $reports/3_place_size.rpt

save_stage 3_place.odb
