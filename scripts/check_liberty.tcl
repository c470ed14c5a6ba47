# ----------------------------------------------------------------------------
# check_liberty.tcl : func Liberty abstract against the block's own timing
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe CORNER=ss|ff [BROKEN=1 [OUT=dir]] openroad -exit scripts/check_liberty.tcl
# BROKEN=1 checks a copy with one setup arc of mod_i0[0] moved by 20 ps, and
# must fail.

set root   $::env(ROOT)
set build  $::env(BUILD)
set corner $::env(CORNER)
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

set groups {
    mod {clk_mod mod_*}
    out {clk_dsp out_*}
    ahb {hclk    ahb_*}
}

set violations 0
proc violation {message} {
    global violations
    puts "violation: $message"
    incr violations
}

# ============================================================================
# View
# ============================================================================

set liberty $build/views/${design_name}_func_$corner.lib
if {![file exists $liberty]} {
    puts "LIBERTY CHECK FAIL: missing $liberty"
    exit 1
}

if {[info exists ::env(BROKEN)] && $::env(BROKEN) eq "1"} {
    set handle [open $liberty r]
    set text [read $handle]
    close $handle
    set start [string first {pin("mod_i0[0]")} $text]
    set start [string first {timing_type : setup_rising;} $text $start]
    if {$start < 0 || ![regexp -indices -start $start {values\("([-0-9.]+)"\)} $text -> number]} {
        puts "LIBERTY CHECK FAIL: no setup arc of mod_i0\[0\] in $liberty"
        exit 1
    }
    set shifted [expr {[string range $text {*}$number] + 20.0}]
    set scratch [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build/check_liberty"}]
    set liberty $scratch/[file rootname [file tail $liberty]]_broken.lib
    file mkdir [file dirname $liberty]
    set handle [open $liberty w]
    puts -nonewline $handle [string replace $text {*}$number $shifted]
    close $handle
    puts "checking $liberty"
}

# Arcs by {pin clock timing_type rise|fall}. A delay table's load is the
# whole net, and the view gives the block's own part of it as the output
# pin's capacitance, so tables are read at the port load plus that part.
proc read_arcs {path load} {
    set arcs {}
    set pin ""
    set table ""
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set own 0.0
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(} $line -> word] && $word ni {values index_1}} {
            set table $word
            set index {}
            if {$table eq "bus"} {
                set pin ""
            }
            if {$table eq "timing"} {
                set related ""
                set type ""
            }
        }
        if {$pin ne "" && $table ne "timing"} {
            regexp {^\s*capacitance : ([-0-9.]+)} $line -> own
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        if {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
            set index [lmap value [split $values ,] {string trim $value}]
        }
        if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} {
            continue
        }
        if {![regexp {values\("([^"]+)"\)} $line -> values]} {
            continue
        }
        set values [lmap value [split $values ,] {string trim $value}]
        set value [lindex $values 0]
        set net [expr {$load + $own}]
        foreach low [lrange $index 0 end-1] high [lrange $index 1 end] first [lrange $values 0 end-1] second [lrange $values 1 end] {
            if {$net >= $low && $net <= $high} {
                set value [expr {$first + ($second - $first) * ($net - $low) / ($high - $low)}]
            }
        }
        set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
        dict set arcs [list $pin $related $type $edge] $value
    }
    close $handle
    return $arcs
}

set arcs [read_arcs $liberty $load]

# ============================================================================
# Block
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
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
# the SDC's own are skipped here and each group's ports get zero delays on
# their clock. The comparison load is set before any timing runs, because a
# port load changed later stays out of the reduced parasitics.
set_load $load [all_outputs]
set ::clock_tree_built 1
set skipped {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $skipped {
    rename $command held_$command
    proc $command {args} {}
}
source $root/constraints/common.sdc
source $root/constraints/func.sdc
foreach command $skipped {
    rename $command {}
    rename held_$command $command
}
unset_timing_derate

dict for {group setting} $groups {
    lassign $setting clock pattern
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs]} {
        set_input_delay 0.0 -clock $clock $inputs
    }
    if {[llength $outputs]} {
        set_output_delay 0.0 -clock $clock $outputs
    }
}

proc ps {value} {
    return [sta::time_sta_ui $value]
}

# ============================================================================
# Comparison
# ============================================================================

puts [format "%-5s %-6s %5s %9s  %s" group corner arcs "worst ps" where]
dict for {group setting} $groups {
    lassign $setting clock pattern
    set worst -1.0
    set where ""
    set count 0
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set found {}
        foreach edge {rise fall} {
            if {[get_property $port direction] eq "input"} {
                # Each search frees the path ends of the one before
                foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay max] {
                    dict set found [list setup_rising $edge] \
                        [ps [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]]
                }
                foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay min] {
                    dict set found [list hold_rising $edge] \
                        [ps [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}]]
                }
            } else {
                foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max] {
                    dict set found [list rising_edge $edge] [ps [$end data_arrival_time]]
                }
            }
        }

        # Every arc of the view to this clock needs a path in the block
        dict for {key value} $arcs {
            lassign $key pin related type edge
            if {$pin eq $name && $related eq $clock && ![dict exists $found [list $type $edge]]} {
                violation "$name $type $edge is in the view but has no path in the block"
            }
        }
        dict for {arc block} $found {
            set key [list $name $clock {*}$arc]
            if {![dict exists $arcs $key]} {
                violation "$name $arc has a path in the block but no arc in the view"
                continue
            }
            set difference [expr {abs([dict get $arcs $key] - $block)}]
            incr count
            if {$difference > $worst} {
                set worst $difference
                set where "$name $arc"
            }
            if {$difference > $tolerance} {
                violation [format "%s %s: view %.2f ps, block %.2f ps" $name $arc [dict get $arcs $key] $block]
            }
        }
    }
    if {!$count} {
        violation "no arc compared in group $group"
    }
    puts [format "%-5s %-6s %5d %9.2f  %s" $group $corner $count $worst $where]
}

if {$violations} {
    puts "LIBERTY CHECK FAIL: $violations violations"
    exit 1
}
puts "LIBERTY CHECK PASS"
