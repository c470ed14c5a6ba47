# ----------------------------------------------------------------------------
# check_liberty.tcl : Liberty view against the block's own timing
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe MODE=func|shift|capture CORNER=ss|tt|ff
#        [BROKEN=1 OUT=dir] openroad -exit scripts/check_liberty.tcl
# BROKEN=1 checks a copy in OUT with the view's first setup arc moved by
# 20 ps, and must fail.

proc fail {message} {
    puts "LIBERTY CHECK FAIL: $message"
    exit 1
}

foreach name {ROOT BUILD MODE CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set root   $::env(ROOT)
set build  $::env(BUILD)
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture}} {
    fail "unknown MODE $mode"
}
if {$corner ni {ss tt ff}} {
    fail "unknown CORNER $corner"
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/lib/platform.tcl
source $root/flow/monal_dfe/config.tcl

# Both sides come from one delay calculation on the same database and
# parasitics, so only the view's rounding and the linear reading of its load
# tables remain. 2 ps is well below the error of a driving cell left in the
# view (up to 18 ps at the modulator inputs at SS) and below the 8 ps hold
# uncertainty.
set tolerance 2.0

# Output arcs are compared at common.sdc's port load (fF)
set load 5.0

set violations 0
proc violation {message} {
    global violations
    puts "violation: $message"
    incr violations
}

# ============================================================================
# View
# ============================================================================

set liberty $build/views/${design_name}_${mode}_$corner.lib
if {![file exists $liberty]} {
    fail "missing $liberty"
}

if {[info exists ::env(BROKEN)] && $::env(BROKEN) eq "1"} {
    if {![info exists ::env(OUT)]} {
        fail "BROKEN=1 needs OUT for the broken copy"
    }
    set handle [open $liberty r]
    set text [read $handle]
    close $handle
    set pattern {timing_type : setup_\w+;\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp -indices $pattern $text arc number]} {
        fail "no setup arc in $liberty"
    }
    set start [lindex $arc 0]
    regexp {pin\("([^"]+)"\)} [string range $text [string last {pin("} $text $start] end] -> pin
    regexp {related_pin : "([^"]+)"} [string range $text [string last related_pin $text $start] end] -> related
    set value [string range $text {*}$number]
    set shifted [format %.5f [expr {$value + 20.0}]]
    puts "moved the first setup arc of $pin to $related from $value ps to $shifted ps"
    set liberty $::env(OUT)/[file rootname [file tail $liberty]]_broken.lib
    file mkdir [file dirname $liberty]
    set handle [open $liberty w]
    puts -nonewline $handle [string replace $text {*}$number $shifted]
    close $handle
}
puts "checking $liberty"

proc numbers {text} {
    set values [lmap value [split [string trim $text {" }] ,] {string trim $value}]
    foreach value $values {
        if {![string is double -strict $value]} {
            return {}
        }
    }
    return $values
}

# Every line of the view must be understood. Arcs are keyed by {pin
# related_pin timing_type rise|fall}. A delay table's load is the whole net,
# and the view gives the block's own part of it as the output pin's
# capacitance, so tables are read at the port load plus that part.
proc read_view {path load} {
    set arcs {}
    set tree {}
    set errors {}
    set stack {}
    set units {}
    set pin ""
    set number 0
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        incr number
        set line [string trim $line]
        set group [lindex $stack end 0]
        if {$line eq ""} {
            continue
        }

        # Group end
        if {$line eq "\}"} {
            if {![llength $stack]} {
                lappend errors "line $number: unmatched brace"
                continue
            }
            set stack [lrange $stack 0 end-1]
            if {$group eq "pin"} {
                set pin ""
            }
            if {$group ne "timing"} {
                continue
            }
            set where "$pin $type to $related"
            switch -glob -- $type {
                setup_* - hold_* {
                    if {$related eq "" || ![llength $tables]} {
                        lappend errors "line $number: $where has no related pin or table"
                    }
                    dict for {table content} $tables {
                        lassign $content index values
                        if {$table ni {rise_constraint fall_constraint} || [llength $index] || [llength $values] != 1} {
                            lappend errors "line $number: $where has a $table table that is not one scalar"
                            continue
                        }
                        set edge [lindex [split $table _] 0]
                        dict set arcs [list $pin $related $type $edge] [lindex $values 0]
                    }
                }
                rising_edge - falling_edge {
                    if {$related eq "" || $own eq ""} {
                        lappend errors "line $number: $where has no related pin or pin capacitance"
                    }
                    foreach table {cell_rise cell_fall} {
                        if {![dict exists $tables $table]} {
                            lappend errors "line $number: $where has no $table table"
                            continue
                        }
                        lassign [dict get $tables $table] index values
                        set net [expr {$load + $own}]
                        set value ""
                        foreach low [lrange $index 0 end-1] high [lrange $index 1 end] first [lrange $values 0 end-1] second [lrange $values 1 end] {
                            if {$value eq "" && $net >= $low && $net <= $high} {
                                set value [expr {$first + ($second - $first) * ($net - $low) / ($high - $low)}]
                            }
                        }
                        if {[llength $index] != [llength $values] || $value eq ""} {
                            lappend errors "line $number: $where $table does not cover $net fF"
                            continue
                        }
                        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                        dict set arcs [list $pin $related $type $edge] $value
                    }
                }
                min_clock_tree_path - max_clock_tree_path {
                    lappend tree "$pin $type"
                }
                default {
                    lappend errors "line $number: $where is an arc type that is not compared"
                }
            }
            continue
        }

        # Group start
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> name argument]} {
            set argument [string trim $argument {" }]
            switch -- $name {
                library - cell - type - bus - lu_table_template {}
                pin {
                    set pin $argument
                    set own ""
                }
                timing {
                    set related ""
                    set type ""
                    set tables {}
                }
                rise_constraint - fall_constraint - cell_rise - cell_fall - rise_transition - fall_transition {
                    if {$group ne "timing"} {
                        lappend errors "line $number: $name outside a timing group"
                    }
                    set index {}
                }
                default {
                    lappend errors "line $number: unknown group $name"
                }
            }
            lappend stack [list $name $argument]
            continue
        }

        # Complex attribute
        if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name argument]} {
            switch -- $name {
                index_1 {
                    set index [numbers $argument]
                    if {![llength $index]} {
                        lappend errors "line $number: unparsed index"
                    }
                }
                values {
                    set values [numbers $argument]
                    if {$group in {rise_transition fall_transition}} {
                        continue
                    }
                    if {![llength $values] || $group ni {rise_constraint fall_constraint cell_rise cell_fall}} {
                        lappend errors "line $number: unparsed values in $group"
                        continue
                    }
                    dict set tables $group [list $index $values]
                }
                capacitive_load_unit {
                    dict set units capacitance [string map {" " ""} $argument]
                }
                library_features {}
                default {
                    lappend errors "line $number: unknown attribute $name"
                }
            }
            continue
        }

        # Simple attribute
        if {[regexp {^(\w+)\s*:\s*([^;]*?)\s*;?$} $line -> name value]} {
            set value [string trim $value {"}]
            switch -- $group {
                timing {
                    switch -- $name {
                        related_pin {set related $value}
                        timing_type {set type $value}
                        timing_sense {}
                        default {lappend errors "line $number: unknown timing attribute $name"}
                    }
                }
                pin {
                    switch -- $name {
                        capacitance {
                            set own $value
                            if {![string is double -strict $own]} {
                                lappend errors "line $number: unparsed capacitance of $pin"
                            }
                        }
                        direction - clock {}
                        default {lappend errors "line $number: unknown pin attribute $name"}
                    }
                }
                library {
                    if {$name eq "time_unit"} {
                        dict set units time $value
                    }
                }
                cell - bus - type - lu_table_template {}
                default {
                    lappend errors "line $number: attribute $name inside $group"
                }
            }
            continue
        }

        lappend errors "line $number: unparsed: $line"
    }
    close $handle
    if {[llength $stack]} {
        lappend errors "the view ends inside [lindex $stack end 0]"
    }
    if {[dict get [dict merge {time ""} $units] time] ne "1ps"} {
        lappend errors "time unit is not 1ps"
    }
    if {[dict get [dict merge {capacitance ""} $units] capacitance] ne "1,fF"} {
        lappend errors "capacitance unit is not 1 fF"
    }
    if {![dict size $arcs]} {
        lappend errors "no arc read"
    }
    return [list $arcs $tree $errors]
}

lassign [read_view $liberty $load] arcs tree errors
foreach error $errors {
    violation "view $error"
}

# ============================================================================
# Block
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1010
foreach vt {LVT RVT SLVT} {
    foreach lib [corner_libs [string toupper $corner] $vt] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [gate_free_copy $lib]
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The view is written without port delays, driving cells and derates, so
# the SDC's own are skipped here. The comparison load is set before any
# timing runs, because a port load changed later stays out of the reduced
# parasitics.
set_load $load [all_outputs]
set ::clock_tree_built 1
set skipped {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $skipped {
    rename $command held_$command
    proc $command {args} {}
}
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc
foreach command $skipped {
    rename $command {}
    rename held_$command $command
}
unset_timing_derate

proc ps {value} {
    return [sta::time_sta_ui $value]
}

# Clocks by source port, which the view names as related_pin
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict lappend clock_of [get_full_name $source] [get_name $clock]
    }
}
set data_inputs [lmap port [all_inputs] {
    if {[dict exists $clock_of [get_full_name $port]]} continue
    set port
}]

# ============================================================================
# Block arcs by clock
# ============================================================================

# The view takes, for each input edge and clock edge, the largest margin over
# every register that the input reaches. Every endpoint is therefore searched
# and the largest margin kept, because where one port meets both set_max_delay
# and plain register checks the worst slack need not have the largest margin.
set endpoints 1000000
set found {}
proc keep {key value} {
    upvar found found
    if {![dict exists $found $key] || $value > [dict get $found $key]} {
        dict set found $key $value
    }
}

# The capturing edge as Liberty names it
proc clock_edge {edge} {
    switch -- [$edge transition] {
        rise - ^ {return rising}
        fall - v {return falling}
    }
    error "unknown clock edge [$edge transition]"
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set clock_object [get_clocks $clock]

    # Setup and hold of inputs
    set_input_delay 0.0 -clock $clock $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            # Each search frees the path ends of the one before
            foreach end [find_timing_paths -${edge}_from $port -to $clock_object -path_delay max \
                             -group_path_count $endpoints -endpoint_path_count 1] {
                set type setup_[clock_edge [$end target_clk_edge]]
                keep [list $name $clock $type $edge] \
                    [ps [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
            }
            foreach end [find_timing_paths -${edge}_from $port -to $clock_object -path_delay min \
                             -group_path_count $endpoints -endpoint_path_count 1] {
                set type hold_[clock_edge [$end target_clk_edge]]
                keep [list $name $clock $type $edge] \
                    [ps [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]]
            }
        }
    }

    # The view holds no combinational arc, so no input may reach an output
    foreach end [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -path_delay max] {
        violation "[get_full_name [[$end path] pin]] is reached from an input, and the view has no combinational arc"
    }

    # The last filtered search still refers to these port delays, and
    # OpenSTA crashes if they are removed under it. An unfiltered search
    # drops it first.
    sta::worst_slack_cmd max
    unset_input_delay -clock $clock $data_inputs

    # Clock to output
    set_output_delay 0.0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach launch {rise fall} {
            set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
            set offset [ps [$clock_object time $launch]]
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${launch}_from $clock_object -${edge}_to $port -path_delay max] {
                    keep [list $name $clock $type $edge] [expr {[ps [$end data_arrival_time]] - $offset}]
                }
            }
        }
    }
    sta::worst_slack_cmd max
    unset_output_delay -clock $clock [all_outputs]
}

# ============================================================================
# Comparison
# ============================================================================

# Every arc of the view needs a path in the block
set groups {}
dict for {key value} $arcs {
    lassign $key pin related type edge
    if {![dict exists $clock_of $related] || [llength [dict get $clock_of $related]] != 1} {
        violation "$pin $type $edge is related to $related, which is not the port of exactly one clock"
        continue
    }
    set clock [dict get $clock_of $related]
    dict set groups $clock {}
    if {![dict exists $found [list $pin $clock $type $edge]]} {
        violation "$pin $type $edge to $clock is in the view but has no path in the block"
    }
}

puts [format "%-8s %-7s %-6s %5s %9s  %s" clock mode corner arcs "worst ps" where]
set count {}
set worst {}
dict for {key block} $found {
    lassign $key pin clock type edge
    dict set groups $clock {}
    set related [lindex [get_property [get_clocks $clock] sources] 0]
    set view_key [list $pin [get_full_name $related] $type $edge]
    if {![dict exists $arcs $view_key]} {
        violation "$pin $type $edge to $clock has a path in the block but no arc in the view"
        continue
    }
    set difference [expr {abs([dict get $arcs $view_key] - $block)}]
    dict incr count $clock
    if {![dict exists $worst $clock] || $difference > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $difference \
            [format "%s %s %s (view %.2f, block %.2f)" $pin $type $edge [dict get $arcs $view_key] $block]]
    }
    if {$difference > $tolerance} {
        violation [format "%s %s %s to %s: view %.2f ps, block %.2f ps" \
                       $pin $type $edge $clock [dict get $arcs $view_key] $block]
    }
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $groups $clock]} {
        puts [format "%-8s %-7s %-6s %5d %9s  %s" $clock $mode $corner 0 - "no arc in the view and no path in the block"]
        continue
    }
    if {![dict exists $count $clock]} {
        violation "no arc compared for clock $clock"
        puts [format "%-8s %-7s %-6s %5d %9s" $clock $mode $corner 0 -]
        continue
    }
    lassign [dict get $worst $clock] difference where
    puts [format "%-8s %-7s %-6s %5d %9.2f  %s" $clock $mode $corner [dict get $count $clock] $difference $where]
}
puts "not compared: [llength $tree] clock tree arcs ([join $tree {, }]) and the output transition tables"

if {$violations} {
    puts "LIBERTY CHECK FAIL: $violations violations"
    exit 1
}
puts "LIBERTY CHECK PASS"
