# ----------------------------------------------------------------------------
# clock_report.tcl : tree insertion, skew and SLVT share
# ----------------------------------------------------------------------------

# Usage: ROOT=. ODB=build/monal_dfe/4_cts.odb openroad -exit scripts/clock_report.tcl
# INSERTION_MAX_PS, SKEW_MAX_PS and SLVT_MAX_PCT override the specification's
# 350 ps, 80 ps and 25%. Exits non-zero on a miss.

set root $::env(ROOT)
source $root/flow/lib/platform.tcl
source $root/flow/lib/report.tcl

proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set insertion_max [limit INSERTION_MAX_PS 350.0]
set skew_max      [limit SKEW_MAX_PS 80.0]
set slvt_max      [limit SLVT_MAX_PCT 25.0]

# ============================================================================
# Design and parasitics
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff
foreach corner {ss ff} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [corner_libs [string toupper $corner] $vt] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $macro_lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $root/constraints/flow.sdc
source $platform_dir/setRC.tcl

# A routed database is extracted, a placed one estimated as the flow does.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
        clock_report_[pid].spef]
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    file delete $spef
    puts "parasitics: extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

# ============================================================================
# Clock pin arrivals
# ============================================================================

# Late arrival (ps) of the rising edge of one clock at a pin, by corner
proc pin_arrivals {pin clock} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]} {
            continue
        }
        if {$name ne $clock} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
            dict set found $corner $time
        }
    }
    $paths finish
    return $found
}

# Register and SRAM clock pins of one clock, by group: the tree behind the
# OCC, the SRAMs on it, and the OCC's control flops, which sit on the raw
# clock ahead of the OCC's clock gate. All three count against the limits.
proc clock_sinks {clock occ} {
    set groups [dict create tree {} sram {} control {}]
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        if {[$master isBlock]} {
            dict lappend groups sram $pin
        } elseif {[string match $occ.* [$inst getName]]} {
            dict lappend groups control $pin
        } else {
            dict lappend groups tree $pin
        }
    }
    return $groups
}

# ============================================================================
# Insertion and skew
# ============================================================================

# Insertion is the late arrival (OCV derate, worst slew) from the clock port,
# so the OCC's selecting cell and clock gate are part of it.
sta::worst_slack_cmd max
set failures 0
set row "%-8s %-6s %-8s %6s %8s %8s %8s %8s  %s"
puts [format $row clock corner group sinks min_ps mean_ps max_ps skew_ps latest]
foreach {clock occ} {clk_mod u_occ_mod clk_dsp u_occ_dsp} {
    set groups [clock_sinks $clock $occ]
    set gate_pin [get_pins $occ.u_clock_gate.u_icg/GCLK]
    foreach corner {ss ff} {
        set all {}
        set missing 0
        foreach group {tree sram control} {
            set values {}
            set latest ""
            set latest_time -1e9
            foreach pin [dict get $groups $group] {
                set arrivals [pin_arrivals $pin $clock]
                if {![dict exists $arrivals $corner]} {
                    incr missing
                    continue
                }
                set time [dict get $arrivals $corner]
                lappend values $time
                if {$time > $latest_time} {
                    set latest_time $time
                    set latest [get_full_name $pin]
                }
            }
            if {[llength $values] == 0} {
                continue
            }
            lappend all {*}$values
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format $row $clock $corner $group [llength $values] \
                [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
                [format %.1f [expr {$high - $low}]] $latest]
        }
        if {[llength $all] == 0} {
            puts [format "%-8s %-6s no clock arrivals" $clock $corner]
            incr failures
            continue
        }
        if {$missing} {
            puts "$clock $corner: $missing sink arrivals missing"
            incr failures
        }
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set skew [expr {$high - $low}]
        set verdict pass
        if {$high > $insertion_max || $skew > $skew_max} {
            set verdict FAIL
            incr failures
        }
        puts [format $row $clock $corner all [llength $all] [format %.1f $low] \
            [format %.1f $mean] [format %.1f $high] [format %.1f $skew] $verdict]
        set gate [pin_arrivals $gate_pin $clock]
        if {[dict exists $gate $corner]} {
            puts [format "%-8s %-6s OCC output at %.1f ps" $clock $corner [dict get $gate $corner]]
        }
    }
}
puts [format "limits: insertion %.1f ps, skew %.1f ps, SLVT %.1f %%" $insertion_max $skew_max $slvt_max]

# ============================================================================
# SLVT share
# ============================================================================

set share [vt_share]
if {$share > $slvt_max} {
    puts [format "SLVT share %.2f %% over %.1f %%" $share $slvt_max]
    incr failures
}

if {$failures} {
    puts "FAIL: $failures misses"
    exit 1
}
puts "PASS"
