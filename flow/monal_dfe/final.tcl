# ----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and extracted timing
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/tree.tcl
source $root/flow/lib/outline.tcl

set ::clock_tree_built 1
load_stage 6_eco.odb
set reports $build/reports

# ============================================================================
# Views
# ============================================================================

# Written ahead of extraction, which drops the router's patches from the
# database.
save_stage 6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one extraction rule set, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss tt ff} {
    read_spef -corner $corner $build/6_final.spef
}

report_clock_slack $reports/6_final_slack.rpt ss
report_overall_slack $reports/6_final_slack.rpt ss
report_overall_slack $reports/6_final_slack.rpt ff
report_hold_slack $reports/6_final_hold.rpt {ff tt ss}
file delete $reports/6_final_paths.rpt
report_worst_paths $reports/6_final_paths.rpt ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
puts "hold buffers [count_prefixed hold]"
vt_share $reports/6_final_vt.rpt
report_size $reports/6_final_size.rpt
