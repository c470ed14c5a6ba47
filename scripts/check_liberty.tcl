# ----------------------------------------------------------------------------
# check_liberty.tcl : Liberty view against the block's own timing
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe MODE=func|shift|capture CORNER=ss|tt|ff
#        [BROKEN=setup|transition OUT=dir] openroad -exit scripts/check_liberty.tcl
# BROKEN=setup checks a copy in OUT with the view's first setup arc moved by
# 20 ps, and BROKEN=transition one with an entry of the first output
# transition table moved by 20 ps. Both must fail.
# The derated block's distance from the view is written to
# BUILD/reports/view_margin_MODE_CORNER.txt.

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
set broken ""
if {[info exists ::env(BROKEN)]} {
    set broken $::env(BROKEN)
    if {$broken ni {setup transition}} {
        fail "unknown BROKEN $broken"
    }
    if {![info exists ::env(OUT)]} {
        fail "BROKEN needs OUT for the broken copy"
    }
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

# The view's transition tables are the port driver's own table at a lumped
# load, while the block's port transition is the delay calculator's waveform
# on the routed net, which is slower by up to 2.2 ps at SS where the port
# wire is longest (scan_out[7] of release 1.0.1). A transition reaches the
# chip only through the next cell's delay, which moves by at most 0.42 ps
# per ps in the kit's SS tables, so transitions are held to twice the delay
# tolerance.
set transition_tolerance 4.0

# Output arcs are compared at common.sdc's port load (fF)
set load 5.0

# Input transition of the port driver, as views.tcl sets it
source $root/flow/monal_dfe/port_driver.tcl

set violations 0
proc violation {message} {
    global violations
    puts "violation: $message"
    incr violations
}

proc finish {} {
    global violations
    if {$violations} {
        puts "LIBERTY CHECK FAIL: $violations violations"
        exit 1
    }
    puts "LIBERTY CHECK PASS"
    exit 0
}

# ============================================================================
# View
# ============================================================================

set liberty $build/views/${design_name}_${mode}_$corner.lib
if {![file exists $liberty]} {
    fail "missing $liberty"
}

# Broken copy
if {$broken ne ""} {
    set handle [open $liberty r]
    set text [read $handle]
    close $handle
    if {$broken eq "setup"} {
        set pattern {timing_type : setup_\w+;\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)}
        if {![regexp -indices $pattern $text arc number]} {
            fail "no setup arc in $liberty"
        }
        set what "the first setup arc"
    } else {
        # The entry at the first load point at or above the port load, which
        # the comparison reads
        set pattern {((?:rise|fall)_transition)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
        if {![regexp -indices $pattern $text arc table index values]} {
            fail "no output transition table in $liberty"
        }
        set position 0
        foreach point [split [string range $text {*}$index] ,] {
            set point [string trim $point]
            if {$point >= $load} {
                break
            }
            incr position
        }
        set start [lindex $values 0]
        for {set comma 0} {$comma < $position} {incr comma} {
            set start [expr {[string first , $text $start] + 1}]
        }
        set end [expr {[string first , $text $start] - 1}]
        if {$end < $start || $end > [lindex $values 1]} {
            set end [lindex $values 1]
        }
        set number [list $start $end]
        set what "the $point fF entry of the first [string range $text {*}$table] table"
    }
    set start [lindex $arc 0]
    regexp {pin\("([^"]+)"\)} [string range $text [string last {pin("} $text $start] end] -> pin
    regexp {related_pin : "([^"]+)"} [string range $text [string last related_pin $text $start] end] -> related
    set value [string trim [string range $text {*}$number]]
    if {![string is double -strict $value]} {
        fail "unparsed entry $value in $liberty"
    }
    set shifted [format %.5f [expr {$value + 20.0}]]
    puts "moved $what of $pin to $related from $value ps to $shifted ps"
    set liberty $::env(OUT)/[file rootname [file tail $liberty]]_broken_$broken.lib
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

# Linear reading of a load table, empty outside it
proc at_load {index values net} {
    if {[llength $index] != [llength $values]} {
        return ""
    }
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] first [lrange $values 0 end-1] second [lrange $values 1 end] {
        if {$net >= $low && $net <= $high} {
            return [expr {$first + ($second - $first) * ($net - $low) / ($high - $low)}]
        }
    }
    return ""
}

# Every line of the view must be understood. Arcs are keyed by {delay|slew
# pin related_pin timing_type edge}. A delay table's load is the whole net,
# and the view gives the block's own part of it as the output pin's
# capacitance, so tables are read at the port load plus that part. A clock
# tree arc has no related pin, and its edge is the clock edge at the port
# followed by the one at the registers.
proc read_view {path load} {
    set arcs {}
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
                        dict set arcs [list delay $pin $related $type $edge] [lindex $values 0]
                    }
                }
                rising_edge - falling_edge - combinational {
                    if {$related eq "" || $own eq ""} {
                        lappend errors "line $number: $where has no related pin or pin capacitance"
                        continue
                    }
                    set net [expr {$load + $own}]
                    foreach {table kind edge} {
                        cell_rise delay rise cell_fall delay fall
                        rise_transition slew rise fall_transition slew fall
                    } {
                        if {![dict exists $tables $table]} {
                            lappend errors "line $number: $where has no $table table"
                            continue
                        }
                        set value [at_load {*}[dict get $tables $table] $net]
                        if {$value eq ""} {
                            lappend errors "line $number: $where $table does not cover $net fF"
                            continue
                        }
                        dict set arcs [list $kind $pin $related $type $edge] $value
                    }
                    if {[dict size $tables] != 4} {
                        lappend errors "line $number: $where has tables other than delay and transition"
                    }
                }
                min_clock_tree_path - max_clock_tree_path {
                    if {$related ne "" || $sense ni {positive_unate negative_unate}} {
                        lappend errors "line $number: $where has a related pin or no timing sense"
                    }
                    dict for {table content} $tables {
                        lassign $content index values
                        if {$table ni {cell_rise cell_fall} || [llength $index] || [llength $values] != 1} {
                            lappend errors "line $number: $where has a $table table that is not one scalar"
                            continue
                        }
                        set end [expr {$table eq "cell_rise" ? "rise" : "fall"}]
                        set start $end
                        if {$sense eq "negative_unate"} {
                            set start [expr {$end eq "rise" ? "fall" : "rise"}]
                        }
                        dict set arcs [list delay $pin "" $type "$start $end"] [lindex $values 0]
                    }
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
                    set sense ""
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
                    if {![llength $values] || $group ni {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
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
                        timing_sense {set sense $value}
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
    return [list $arcs $errors]
}

lassign [read_view $liberty $load] view errors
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
# the SDC's own are skipped here. The derates are kept for the second pass.
# The comparison load is set before any timing runs, because a port load
# changed later stays out of the reduced parasitics.
set_load $load [all_outputs]
set ::clock_tree_built 1
set derates {}
set skipped {set_input_delay set_output_delay set_driving_cell set_load set_timing_derate}
foreach command $skipped {
    rename $command held_$command
    proc $command {args} {}
}
proc set_timing_derate {args} {
    lappend ::derates $args
}
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc
foreach command $skipped {
    rename $command {}
    rename held_$command $command
}
if {![llength [lsearch -all $derates *-early*]] || ![llength [lsearch -all $derates *-late*]]} {
    fail "the SDC sets no early and late derates"
}

foreach edge {rise fall} {
    set_input_transition -$edge [dict get $input_transition $corner $edge] [all_inputs]
}

proc ps {value} {
    return [sta::time_sta_ui $value]
}

# Clocks by source port, which the view names as related_pin
set port_of {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    set name [get_name $clock]
    if {[llength $sources] != 1 || ![llength [get_ports -quiet [get_full_name [lindex $sources 0]]]]} {
        fail "clock $name does not come from exactly one port"
    }
    dict set port_of $name [get_full_name [lindex $sources 0]]
}
set clock_ports [dict values $port_of]
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]

# ============================================================================
# Block arcs
# ============================================================================

set endpoints 1000000

# The capturing edge as Liberty names it
proc clock_edge {edge} {
    switch -- [$edge transition] {
        rise - ^ {return rising}
        fall - v {return falling}
    }
    error "unknown clock edge [$edge transition]"
}

proc keep {key value side} {
    upvar found found
    if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
        dict set found $key $value
    }
}

# The block's arcs, keyed as the view's. The view takes, for each input edge
# and clock edge, the largest margin over every register that the input
# reaches. Every endpoint is therefore searched and the largest margin kept,
# because where one port meets both set_max_delay and plain register checks
# the worst slack need not have the largest margin. The shortest
# clock-to-output paths are kept as early arcs, which the view lacks.
proc block_arcs {} {
    global port_of data_inputs endpoints
    set found {}

    foreach clock [lsort [dict keys $port_of]] {
        set clock_object [get_clocks $clock]
        set clock_port [dict get $port_of $clock]

        # Setup and hold of inputs
        set_input_delay 0.0 -clock $clock $data_inputs
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                # Each search frees the path ends of the one before
                foreach end [find_timing_paths -${edge}_from $port -to $clock_object -path_delay min_max \
                                 -group_path_count $endpoints -endpoint_path_count 1] {
                    set arrival [$end data_arrival_time]
                    set clock_delay [$end target_clk_delay]
                    if {[$end min_max] eq "max"} {
                        set type setup_[clock_edge [$end target_clk_edge]]
                        set margin [expr {$arrival - $clock_delay + [$end margin]}]
                    } else {
                        set type hold_[clock_edge [$end target_clk_edge]]
                        set margin [expr {$clock_delay - $arrival + [$end margin]}]
                    }
                    keep [list delay $name $clock_port $type $edge] [ps $margin] max
                }
            }
        }

        # The last filtered search still refers to these port delays, and
        # OpenSTA crashes if they are removed under it. An unfiltered search
        # drops it first.
        sta::worst_slack_cmd max
        unset_input_delay -clock $clock $data_inputs

        # Clock to output, the longest and shortest path to each port
        set_output_delay 0.0 -clock $clock [all_outputs]
        foreach launch {rise fall} {
            set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
            set offset [ps [$clock_object time $launch]]
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${launch}_from $clock_object -${edge}_to [all_outputs] -path_delay min_max \
                                 -group_path_count $endpoints -endpoint_path_count 1] {
                    set name [get_full_name [[$end path] pin]]
                    set delay [expr {[ps [$end data_arrival_time]] - $offset}]
                    if {[$end min_max] eq "max"} {
                        keep [list delay $name $clock_port $type $edge] $delay max
                        keep [list slew $name $clock_port $type $edge] [get_property [get_ports $name] slew_max_$edge] max
                    } else {
                        keep [list early $name $clock_port $type $edge] $delay min
                    }
                }
            }
        }
        sta::worst_slack_cmd max
        unset_output_delay -clock $clock [all_outputs]
    }

    # Input to output, port by port only where some path exists
    set_input_delay 0.0 $data_inputs
    if {[llength [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -path_delay max]]} {
        foreach port $data_inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                foreach end [find_timing_paths -from $port -${edge}_to [all_outputs] -unconstrained -path_delay max \
                                 -group_path_count $endpoints -endpoint_path_count 1] {
                    set output [get_full_name [[$end path] pin]]
                    keep [list delay $output $name combinational $edge] [ps [$end data_arrival_time]] max
                    keep [list slew $output $name combinational $edge] [get_property [get_ports $output] slew_max_$edge] max
                }
            }
        }
    }
    sta::worst_slack_cmd max
    unset_input_delay $data_inputs

    # Clock tree, from the latency report: the shortest and longest network
    # latency to any register of each clock
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set clock ""
    set types {}
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> start end]} {
            set types {min_clock_tree_path max_clock_tree_path}
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+network latency} $line -> value]} {
            if {![llength $types] || ![dict exists $port_of $clock]} {
                fail "unparsed clock latency line: $line"
            }
            dict set found [list delay [dict get $port_of $clock] "" [lindex $types 0] "$start $end"] $value
            set types [lrange $types 1 end]
        }
    }
    return $found
}

set underated [block_arcs]

# ============================================================================
# Comparison
# ============================================================================

proc arc_kind {kind type} {
    switch -glob -- $kind/$type {
        slew/* {return transition}
        early/* {return output_early}
        */setup_* {return setup}
        */hold_* {return hold}
        */rising_edge - */falling_edge {return output}
        */combinational {return combinational}
        */min_clock_tree_path {return tree_early}
        */max_clock_tree_path {return tree_late}
    }
    error "unknown arc $kind $type"
}

proc arc_name {key} {
    lassign $key kind pin related type edge
    set name "$pin $type $edge"
    if {$related ne ""} {
        append name " to $related"
    }
    if {$kind eq "slew"} {
        append name " transition"
    }
    return $name
}

# Every arc of the view needs a path in the block
dict for {key value} $view {
    if {![dict exists $underated $key]} {
        violation "[arc_name $key] is in the view but has no path in the block"
    }
}

# Underated block against the view, with the tolerance
set kinds {setup hold output output_early transition tree_early tree_late combinational}
set count {}
set worst {}
dict for {key block} $underated {
    lassign $key kind pin related type edge
    if {$kind eq "early"} {
        continue
    }
    if {![dict exists $view $key]} {
        violation "[arc_name $key] has a path in the block but no arc in the view"
        continue
    }
    set arc [arc_kind $kind $type]
    set value [dict get $view $key]
    set difference [expr {abs($value - $block)}]
    dict incr count $arc
    if {![dict exists $worst $arc] || $difference > [lindex [dict get $worst $arc] 0]} {
        dict set worst $arc [list $difference [format "%s (view %.2f, block %.2f)" [arc_name $key] $value $block]]
    }
    if {$difference > ($kind eq "slew" ? $transition_tolerance : $tolerance)} {
        violation [format "%s: view %.2f ps, block %.2f ps" [arc_name $key] $value $block]
    }
}

puts [format "%-14s %-7s %-6s %5s %9s  %s" arc mode corner arcs "worst ps" where]
foreach arc $kinds {
    if {![dict exists $count $arc]} {
        continue
    }
    lassign [dict get $worst $arc] difference where
    puts [format "%-14s %-7s %-6s %5d %9.2f  %s" $arc $mode $corner [dict get $count $arc] $difference $where]
}
foreach clock [lsort [dict keys $port_of]] {
    set port [dict get $port_of $clock]
    if {![llength [lsearch -all -index 2 [dict keys $view] $port]] && ![llength [lsearch -all -index 1 [dict keys $view] $port]]} {
        puts "$clock: no arc in the view"
    }
}

# A broken copy needs no margin
if {$broken ne ""} {
    finish
}

# ============================================================================
# Margin of the derated block
# ============================================================================

proc interface {port} {
    switch -glob -- $port {
        mod_* - clk_mod {return mod}
        out_* - clk_dsp {return out}
        ahb_* - hclk - hresetn {return ahb}
        rst_* {return reset}
        scan_* - test_* {return test}
    }
    return ""
}

# Second pass at the derates that sign-off reads from the SDC
foreach derate $derates {
    set_timing_derate {*}$derate
}
set derated [block_arcs]

# Positive where the derated block is worse than the view: a larger check
# or later output, or an earlier output or clock for the early arcs.
set margins {}
dict for {key block} $derated {
    lassign $key kind pin related type edge
    set view_key [lreplace $key 0 0 [expr {$kind eq "early" ? "delay" : $kind}]]
    if {![dict exists $view $view_key]} {
        continue
    }
    set arc [arc_kind $kind $type]
    set group [interface $pin]
    if {$group eq ""} {
        violation "$pin belongs to no interface"
        continue
    }
    set margin [expr {$block - [dict get $view $view_key]}]
    if {$arc in {output_early tree_early}} {
        set margin [expr {-$margin}]
    }
    if {![dict exists $margins $group $arc] || $margin > [dict get $margins $group $arc]} {
        dict set margins $group $arc $margin
    }
}

# The derates as read, with lib cells by name
set applied {}
foreach derate $derates {
    set words {}
    foreach word $derate {
        if {![string match -* $word] && ![string is double -strict $word]} {
            set word [join [lmap object $word {get_name $object}]]
        }
        lappend words $word
    }
    lappend applied "set_timing_derate $words"
}

set lines [list \
    "Derated block minus view, worst arc (ps), $mode $corner" \
    "positive where the block is later, or earlier on the early arcs" \
    {*}$applied \
    [format "%-10s%s" interface [join [lmap arc $kinds {format %14s $arc}] ""]]]
foreach group {mod out ahb reset test} {
    if {![dict exists $margins $group]} {
        continue
    }
    set row [format %-10s $group]
    foreach arc $kinds {
        if {[dict exists $margins $group $arc]} {
            append row [format %+14.2f [dict get $margins $group $arc]]
        } else {
            append row [format %14s -]
        }
    }
    lappend lines $row
}
file mkdir $build/reports
set report_file $build/reports/view_margin_${mode}_$corner.txt
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "margin written to $report_file"

finish
