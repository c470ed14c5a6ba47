# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------------

# The kit's scan_replace cannot swap DFFHQN for SDFH, whose pins differ, so
# both steps edit the database directly.

namespace eval scan {
    variable plain_flops {DFFHQNx1_ASAP7_75t_* DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*}
    variable scan_flop   SDFHx1_ASAP7_75t_
    variable stop_cells  {DFF* SDF* DHL* DLL* fakeram*}
    variable clock_ports {clk_mod clk_dsp hclk}
    variable scan_clock  scan_clk
    variable band_height 5.4
}

# ============================================================================
# Netlist queries
# ============================================================================

proc scan::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Top ports that reach a net backwards through combinational cells and the
# clock pin of clock gates. Registers and macros end the search.
proc scan::net_sources {net} {
    variable stop_cells
    variable source_cache
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists source_cache($key)]} {
        return $source_cache($key)
    }
    set source_cache($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[matches $master $stop_cells]} {
            continue
        }
        if {[string match ICG* $master]} {
            set inputs [list [$inst findITerm CLK]]
        } else {
            set inputs [lmap input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set input
            }]
        }
        foreach input $inputs {
            lappend found {*}[net_sources [$input getNet]]
        }
    }
    set source_cache($key) [lsort -unique $found]
    return $source_cache($key)
}

proc scan::clock_sources {inst} {
    return [net_sources [[$inst findITerm CLK] getNet]]
}

# The functional clock port of a flop, or an empty string
proc scan::domain {inst} {
    variable clock_ports
    set domains {}
    foreach port [clock_sources $inst] {
        if {$port in $clock_ports} {
            lappend domains $port
        }
    }
    if {[llength $domains] != 1} {
        return ""
    }
    return [lindex $domains 0]
}

# The net that a top input drives, past its port buffer if there is one
proc scan::input_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer getFirstOutput] getNet]
        }
    }
    return $net
}

# ============================================================================
# Swap
# ============================================================================

# Replaces every plain flop that scan_clk can clock by SDFHx1 of the same Vt
# and ties its SE pin to the enable port. Flops whose names match exclude
# (synchronizer and reset stages) stay plain, and so do the OCC control flops,
# which run on the raw clock where scan_clk never arrives.
proc scan_swap {enable_port exclude} {
    array unset ::scan::source_cache
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan::input_net $block $enable_port]

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![scan::matches $master $scan::plain_flops]} {
            continue
        }
        if {[scan::matches [$inst getName] $exclude] || $scan::scan_clock ni [scan::clock_sources $inst]} {
            incr kept
            continue
        }

        regexp {_ASAP7_75t_(\w+)$} $master -> vt
        set twin [$db findMaster ${scan::scan_flop}$vt]
        if {$twin eq "NULL"} {
            error "scan_swap: no master ${scan::scan_flop}$vt"
        }
        set name     [$inst getName]
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }

        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus $status
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable_net
        incr swapped
    }
    utl::report "scan_swap: $swapped flops swapped to SDFHx1, $kept plain flops kept"
    return $swapped
}

# ============================================================================
# Stitch
# ============================================================================

# Orders flops in bands of band_height from north to south, west to east in
# one band and east to west in the next, so that each chain is a short walk.
proc scan::serpentine {insts} {
    variable band_height
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($band_height * $dbu)}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {-($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered [lsort -integer -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered {lindex $entry 2}]
}

# Moves a scan output from the tie that holds it low in the RTL to the net
# of the last flop. A port buffer, if one is already in place, is kept and
# fed from that net instead.
proc scan::attach_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq "NULL"} {
        $bterm connect $net
        return
    }
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] getFirstInput]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $bterm disconnect
        $bterm connect $net
    }

    set tie [$old getFirstOutput]
    if {$tie eq "NULL"} {
        return
    }
    set tie_inst [$tie getInst]
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 1} {
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $old
    } elseif {[$old getName] eq $port} {
        # A shared tie net keeps the port's name, which the netlist writer
        # would read as the port again.
        $old rename "[$tie_inst getName]_[[$tie getMTerm] getName]"
    }
}

# Distance in dbu from an instance's origin to a port's pin
proc scan::port_distance {inst px py} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# Ends a chain at the flop nearest its scan_out port, so that the tail net
# to the port is short. The serpentine slice is walked from whichever end
# lies farther from the port, and the nearest flop, if it is not already the
# last, is taken out of the walk and put at its end.
proc scan::end_near_port {block chain port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "scan: no placed pin for $port"
    }
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[port_distance [lindex $chain 0] $px $py] < [port_distance [lindex $chain end] $px $py]} {
        set chain [lreverse $chain]
    }
    set nearest 0
    set best [port_distance [lindex $chain 0] $px $py]
    for {set index 1} {$index < [llength $chain]} {incr index} {
        set distance [port_distance [lindex $chain $index] $px $py]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    set tail [lindex $chain $nearest]
    set chain [lreplace $chain $nearest $nearest]
    lappend chain $tail
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    utl::report [format "scan_stitch: %s ends at %s, %.1f um from its pin" \
        $port [$tail getName] [expr {double($best) / $dbu}]]
    return $chain
}

# Splits the flops of each capture domain into that domain's chains and
# connects scan_in[k] to SI, each QN to the next SI, and the last QN to
# scan_out[k]. chains maps each functional clock port to its chain numbers,
# for example {clk_mod {0 1 2 3} clk_dsp {4 5 6} hclk {7}}.
proc scan_stitch {chains} {
    array unset ::scan::source_cache
    set block [ord::get_db_block]

    set members [dict create]
    foreach inst [$block getInsts] {
        if {![string match $scan::scan_flop* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [scan::domain $inst]
        if {![dict exists $chains $domain]} {
            error "scan_stitch: [$inst getName] is clocked from '$domain', which has no chain"
        }
        dict lappend members $domain $inst
    }

    dict for {domain numbers} $chains {
        if {![dict exists $members $domain]} {
            error "scan_stitch: no scan flop on $domain"
        }
        set ordered [scan::serpentine [dict get $members $domain]]
        set total [llength $ordered]
        set count [llength $numbers]
        set first 0
        set index 0
        foreach number $numbers {
            incr index
            set last [expr {$index * $total / $count - 1}]
            set chain [scan::end_near_port $block [lrange $ordered $first $last] \
                "scan_out\[$number\]"]
            set first [expr {$last + 1}]

            set net [scan::input_net $block "scan_in\[$number\]"]
            foreach inst $chain {
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_chain_${number}_[$inst getName]"]
                    $output connect $net
                }
            }
            scan::attach_output $block "scan_out\[$number\]" $net
            utl::report "scan_stitch: chain $number on $domain, [llength $chain] flops"
        }
    }
}
