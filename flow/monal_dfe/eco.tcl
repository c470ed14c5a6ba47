# ----------------------------------------------------------------------------
# eco.tcl : hold repair by mode on the routed database
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/tree.tcl

set round   $::env(ECO_ROUND)
set input   $::env(ECO_INPUT)
set stem    [file rootname $input]
set reports $build/reports

# ============================================================================
# Libraries
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [corner_libs [string toupper $corner] $vt] {
            if {[string match *_SEQ_* [file tail $lib]]} {
                set lib [gate_free_copy $lib]
            }
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $macro_lib
}

# ============================================================================
# Extraction
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the repair reads its SPEF.
if {$round eq "extract"} {
    read_db $build/$input
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete $build/$stem.spef
    write_spef $build/$stem.spef
    if {![file exists $build/$stem.spef]} {
        error "no parasitics extracted from $input"
    }
    exit
}

# ============================================================================
# Mode constraints and parasitics
# ============================================================================

set mode $::env(ECO_MODE)
read_db $build/$input
set_flow_dont_use

# Fillers come out ahead of the estimate, so that the new cells find room and
# no edit invalidates the parasitics before repair reads them.
set fill_cells {}
foreach tag {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
if {$round eq "repair"} {
    remove_fillers
}

# The SDC files are sourced. Under read_sdc, an exception set inside one of
# common.sdc's procedures stops the session while OpenSTA looks for its line.
set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc

# The SPEF replaces every estimate. Nets that repair creates or changes are
# then estimated again from placement, because the estimate is the source.
set_parasitic_model
estimate_parasitics -placement
set parasitics $stem.spef
if {[info exists ::env(ECO_PARASITICS)]} {
    set parasitics $::env(ECO_PARASITICS)
}
foreach corner {ss ff} {
    read_spef -corner $corner $build/$parasitics
}

# ============================================================================
# Slack of the mode
# ============================================================================

# Worst slack, total negative slack and failing endpoints over every group
proc mode_slack {delay corner} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $worst] == 0} {
        return [list NA 0.0 0]
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    return [list $wns $tns $failing]
}

proc report_mode_slack {file mode tag} {
    set handle [open $file w]
    puts $handle [format "%-8s %-7s %-6s %-6s %10s %12s %9s" mode state corner check wns_ps tns_ps failing]
    foreach {corner delay check} {ss max setup ss min hold ff min hold} {
        lassign [mode_slack $delay $corner] wns tns failing
        set line [format "%-8s %-7s %-6s %-6s %10s %12.1f %9d" $mode $tag $corner $check \
            [expr {$wns eq "NA" ? "NA" : [format %.1f $wns]}] $tns $failing]
        puts $line
        puts $handle $line
    }
    close $handle
}

if {$round eq "check"} {
    report_mode_slack $reports/${stem}_check_$mode.rpt $mode $stem
    exit
}

report_mode_slack $reports/6_eco_${mode}_before.rpt $mode before
lassign [mode_slack max ss] setup_wns_before setup_tns_before

# Every endpoint, ports included, is held to 8 ps at SS and FF on the routed
# wires: the 6 ps that flat chip timing can take inside the block, and 2 ps
# more. The flow's 14 ps margin covers register paths, but a port path can
# lose more between estimate and extraction (scan_in[6] into the first flop
# of its chain came out at +0.9 ps at FF in func). Sign-off's extraction
# equals this one, so the margin needs nothing for that. A mode that already
# has the margin leaves the database as it is, which saves a route.
set eco_hold_margin 8.0
set hold_worst [tcl::mathfunc::min {*}[lmap corner {ss ff} {
    set wns [lindex [mode_slack min $corner] 0]
    expr {$wns eq "NA" ? 1e9 : $wns}
}]]
set route_round [expr {!([info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == 0)}]

# The router checks the clock trunks' double-spacing rule again on their
# routed wires, where their pin connections beside the rails break it: on
# run 09's database 676 of its 685 markers after two iterations were on
# trunk nets, 596 of them against VDD or VSS on M1 and M2. The trunks are
# already routed with their spacing, so the rule is taken off ahead of the
# route. The same repair then left 9 markers after the first iteration, four
# of them the SRAM pair markers of that floorplan, in a third of the time.
proc route_changes {} {
    global route_layer_min route_layer_max reports mode
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr count
        }
    }
    puts "trunk rule taken off $count nets"
    set_routing_layers -signal $route_layer_min-$route_layer_max
    detailed_route \
        -output_drc $reports/6_eco_${mode}_drc.rpt \
        -drc_report_iter_step 1 \
        -verbose 1
    check_antennas -report_file $reports/6_eco_${mode}_antennas.rpt
}

proc save_round {} {
    global reports mode
    puts "hold buffers [count_prefixed hold]"
    vt_share $reports/6_eco_${mode}_vt.rpt
    save_stage $::env(ECO_OUTPUT)
}

# Signal nets that an earlier round left on guides only
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}

if {$hold_worst >= $eco_hold_margin} {
    puts "hold met in $mode with [format %.1f $hold_worst] ps, no repair"
    file copy -force $reports/6_eco_${mode}_before.rpt $reports/6_eco_${mode}_repaired.rpt
    filler_placement $fill_cells
    global_connect
    set waiting [unrouted_nets]
    puts "$waiting nets on guides only"
    if {$route_round && $waiting > 0} {
        route_changes
    }
    save_round
    exit
}

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]

# Every placed cell as it stands before repair
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

repair_timing -hold -hold_margin $eco_hold_margin

# Hold buffers may sit on paths that also have setup checks in this mode.
# Setup is repaired only when it got worse, and without removing buffers, so
# that the hold buffers stay.
lassign [mode_slack max ss] setup_wns setup_tns
if {$setup_wns < min($setup_wns_before, 0.0) || $setup_tns < $setup_tns_before} {
    puts "setup worse after hold repair: wns $setup_wns tns $setup_tns"
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
report_mode_slack $reports/6_eco_${mode}_repaired.rpt $mode repaired

# ============================================================================
# Legalization
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move, and
# get their own status back afterwards.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $placed $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
        continue
    }
    if {$status in {PLACED LOCKED}} {
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
puts "[llength $changed] cells new or resized"

detailed_placement
foreach pair $locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# ============================================================================
# Incremental route
# ============================================================================

# Every net on a new, resized or moved cell loses its wires, so that the
# router connects it again from the new guides.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $placed $name]}]
    if {!$moved} {
        lassign [dict get $placed $name] master location orient status
        set moved [expr {[[$inst getMaster] getName] ne $master
            || [$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
    }
    if {!$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/6_eco_${mode}_congestion.rpt

filler_placement $fill_cells
check_placement -verbose
global_connect

# A round that leaves routing to the next one saves its database with the
# changed nets on guides only, since a routing round is a whole detailed route.
if {!$route_round} {
    save_round
    exit
}

route_changes

# ============================================================================
# Save
# ============================================================================

save_round
