# ----------------------------------------------------------------------------
# tree.tcl : clock tree helpers and post-tree reports
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock pins
# ============================================================================

# Takes every SRAM clock pin off its net and returns {iterm net_name} pairs,
# so that the tree builder does not give the SRAMs a macro tree of their own.
proc detach_macro_clocks {master_name pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name has no net"
        }
        lappend detached [list $iterm [$net getName]]
        $iterm disconnect
    }
    return $detached
}

# Centre of an instance pin's first shape, in database units
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hangs each detached pin on the nearest leaf net that the tree built for
# its old net, so that the SRAM is clocked with the registers around it. The
# builder names a tree's register part after the net with _regs appended.
proc attach_macro_clocks {detached} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach pair $detached {
        lassign $pair iterm old_name
        lassign [iterm_centre $iterm] pin_x pin_y
        set best ""
        set best_distance 1e12
        foreach net [$block getNets] {
            set name [$net getName]
            if {![string match "clknet_leaf_*_$old_name" $name]
                    && ![string match "clknet_leaf_*_${old_name}_regs" $name]} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [iterm_centre $driver] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "no leaf net of $old_name for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts [format "%-56s on %-28s %6.1f um from its driver" \
            [[$iterm getInst] getName] [$best getName] [expr {$best_distance / $dbu}]]
    }
}

# ============================================================================
# Non-default rule on the trunks
# ============================================================================

# Clock nets that drive no register or macro clock pin. Leaf nets keep the
# default rule to leave tracks for the signals around the registers.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf 0
        set driven 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driven 1
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [$master getName] in [sequential_masters]} {
                set leaf 1
                break
            }
        }
        if {$driven && !$leaf} {
            lappend trunks $net
        }
    }
    return $trunks
}

proc sequential_masters {} {
    global sequential_master_names
    if {![info exists sequential_master_names]} {
        set sequential_master_names {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
                    lappend sequential_master_names [$master getName]
                }
            }
        }
    }
    return $sequential_master_names
}

# ============================================================================
# Reports
# ============================================================================

# Worst hold slack of each clock at one corner (ps)
proc clock_hold_slack {clock corner} {
    set worst [find_timing_paths -path_group $clock -path_delay min -corner $corner \
        -group_path_count 1]
    if {[llength $worst] == 0} {
        return NA
    }
    return [get_property [lindex $worst 0] slack]
}

proc report_hold_slack {file corners} {
    global report_clocks
    set handle [open $file w]
    puts $handle [format "%-10s %-6s %12s" clock corner hold_wns_ps]
    foreach corner $corners {
        foreach clock $report_clocks {
            set slack [clock_hold_slack $clock $corner]
            set line [format "%-10s %-6s %12s" $clock $corner \
                [expr {$slack eq "NA" ? "NA" : [format %.1f $slack]}]]
            puts $line
            puts $handle $line
        }
    }
    close $handle
}

# Instances whose names start with one of the given prefixes
proc count_prefixed {prefixes} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$inst getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

# ============================================================================
# Raw clock ahead of the OCC
# ============================================================================

# Buffers that drive nothing but the next one, back from an instance pin
# towards the clock port
proc feed_buffers {iterm} {
    set found {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} {
            break
        }
        lappend found [$inst getName]
        set iterm [$inst findITerm A]
    }
    return $found
}

# Worst slack over every path group, crossings and port bounds included
proc report_overall_slack {file corner} {
    set handle [open $file a]
    foreach {delay word} {max setup min hold} {
        set slack NA
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set value [get_property $path slack]
            if {$slack eq "NA" || $value < $slack} {
                set slack $value
            }
        }
        if {$slack ne "NA"} {
            set slack [format %.1f $slack]
        }
        set line [format "%-10s %-6s %-6s %10s" all $corner $word $slack]
        puts $line
        puts $handle $line
    }
    close $handle
}

# Late arrival (ps) of a clock's rising edge at a pin, at the ss corner;
# empty where that edge does not reach the pin
proc ss_clock_arrival {pin clock} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner name]} {
            continue
        }
        if {$corner ne "ss" || $name ne $clock} {
            continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# The tree builder balances an OCC's control flops, which sit on the raw
# clock ahead of the OCC's clock gate, with a chain of delay buffers. The
# routed tree comes out faster than its estimate while the chain does not, so
# the chain is cut back until the control flops arrive no later than the
# earliest sink of the tree behind the OCC.
proc trim_control_chain {clock occ} {
    sta::worst_slack_cmd max
    set control {}
    set tree_times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            continue
        }
        if {[string match $occ.* [$inst getName]]} {
            lappend control $pin
        } else {
            lappend tree_times {*}[ss_clock_arrival $pin $clock]
        }
    }
    if {![llength $control] || ![llength $tree_times]} {
        error "$occ: no control flops or no tree sinks on $clock"
    }
    set tree_min [tcl::mathfunc::min {*}$tree_times]

    # Control flops by the delay buffer nearest to them, which ends a chain
    set groups [dict create]
    foreach pin $control {
        set iterm [sta::sta_to_db_pin $pin]
        set head ""
        while {$head eq ""} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            if {[string match delaybuf* [$driver getName]]} {
                set head [$driver getName]
            }
            set iterm [$driver findITerm A]
        }
        dict lappend groups $head $pin
    }
    set block [ord::get_db_block]
    dict for {head pins} $groups {
        set times [lmap pin $pins {ss_clock_arrival $pin $clock}]
        if {"" in $times} {
            error "$occ: a control flop has no $clock arrival"
        }
        set late [tcl::mathfunc::max {*}$times]
        set chain {}
        if {$head ne ""} {
            set chain [list $head]
            foreach name [feed_buffers [[$block findInst $head] findITerm A]] {
                if {![string match delaybuf* $name]} {
                    break
                }
                lappend chain $name
            }
        }
        set over [expr {$late - $tree_min}]
        if {$over <= 0 || ![llength $chain]} {
            puts [format "%s: control flops at %.1f ps, tree from %.1f ps, %d delay buffers kept" \
                $occ $late $tree_min [llength $chain]]
            continue
        }
        set first [get_pins [lindex $chain end]/A]
        set step [expr {($late - [ss_clock_arrival $first $clock]) / [llength $chain]}]
        set count [expr {min([llength $chain], int(ceil($over / $step)))}]
        set cut [lrange [lreverse $chain] 0 [expr {$count - 1}]]
        puts [format "%s: control flops at %.1f ps, tree from %.1f ps, %d of %d delay buffers of %.1f ps removed" \
            $occ $late $tree_min $count [llength $chain] $step]
        remove_buffers {*}$cut
    }
}
