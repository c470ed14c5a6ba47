# ----------------------------------------------------------------------------
# place.tcl : scan swap, global placement, stitch and port buffers
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/outline.tcl
source $root/flow/lib/spares.tcl

load_stage 2_floorplan.odb
set reports $build/reports

# ============================================================================
# Scan swap
# ============================================================================

set scan_script $root/flow/lib/scan.tcl
set have_scan [file exists $scan_script]
if {$have_scan} {
    source $scan_script
    scan_swap $scan_enable_port $scan_exclude
} else {
    puts "warning: $scan_script missing, placing without scan flops"
}

# ============================================================================
# Corner fence
# ============================================================================

# The comb, canceller, LMS and OCC_mod are fenced into the corner band for
# global placement only, which keeps the tap loop short. The fence is removed
# before repair, so that buffers added later are legalized where they stand.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set fence [odb::dbRegion_create $block corner]
$fence setRegionType EXCLUSIVE
foreach box [dict get [region_boxes] corner] {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $fence [expr {round(max($x0, $core_margin) * $dbu)}] \
        [expr {round(max($y0, $core_margin) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set fence_group [odb::dbGroup_create $fence corner]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix [dict get [region_units] corner] {
        if {[string match $prefix.* $name]} {
            $fence_group addInst $inst
            break
        }
    }
}
puts "corner fence: [llength [$fence_group getInsts]] cells"

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density
odb::dbGroup_destroy $fence_group
odb::dbRegion_destroy $fence

if {$have_scan} {
    scan_stitch $scan_chains
}

# Port buffers come after stitching, so that the scan ports get theirs too.
# The flow SDC holds no port by case analysis, so every data port is taken.
buffer_ports -inputs -outputs

# ============================================================================
# Spare cells
# ============================================================================

# Created after stitching, so that no spare flop joins a chain, and
# legalized with the rest at the next stage
set spare_groups [spare_plan]
set spare_count [spare_create $spare_groups]
set handle [open $reports/3_1_spares.rpt w]
foreach group $spare_groups {
    puts $handle [format "%-10s %8.3f %8.3f" {*}$group]
}
close $handle
puts "spares: [llength $spare_groups] groups, $spare_count cells"
global_connect

# ============================================================================
# Reports
# ============================================================================

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    > $reports/3_1_check_setup.rpt
estimate_parasitics -placement
report_clock_slack $reports/3_1_global_slack.rpt ss

save_stage 3_1_global.odb
