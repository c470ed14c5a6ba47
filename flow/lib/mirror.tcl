# ----------------------------------------------------------------------------
# mirror.tcl : cell mirroring for wire length, in name order
# ----------------------------------------------------------------------------

# The kit's optimize_mirroring walks the nets in the order of their addresses
# in memory before a sort that keeps no order among nets of equal length, so
# its result followed the session's memory layout: two builds from checkout
# paths of different length mirrored one cell differently. This is the same
# greedy step with nets taken by length and then by name.

proc mirror_net_box {net} {
    set box [$net getTermBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc mirror_box_length {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Flips each candidate about its vertical axis where that does not lengthen
# its nets, and returns the number flipped. Nets with more pins than
# max_pins (clocks, resets, enables) are left out.
proc mirror_cells {{max_pins 100}} {
    set block [ord::get_db_block]

    # Net boxes
    set order {}
    set boxes [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] > $max_pins} {
            continue
        }
        set box [mirror_net_box $net]
        dict set boxes $net $box
        lappend order [list [mirror_box_length $box] [$net getName] $net]
    }
    set order [lsort -dictionary -index 1 $order]
    set order [lsort -integer -decreasing -index 0 $order]

    # Candidates: cells with a pin on the edge of a net's box
    set candidates {}
    set seen [dict create]
    foreach entry $order {
        set net [lindex $entry 2]
        lassign [dict get $boxes $net] x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || [$inst isFixed] || ![[$inst getMaster] isCore]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {$ok && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
                dict set seen $inst 1
                lappend candidates $inst
            }
        }
    }

    # Greedy flips
    set flips {R0 MY MY R0 MX R180 R180 MX}
    set count 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $boxes $net]} {
                lappend nets $net
            }
        }
        set before 0
        foreach net $nets {
            incr before [mirror_box_length [dict get $boxes $net]]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [dict get $flips $orient]
        set after 0
        set moved [dict create]
        foreach net $nets {
            set box [mirror_net_box $net]
            dict set moved $net $box
            incr after [mirror_box_length $box]
        }
        if {$after > $before} {
            $inst setLocationOrient $orient
        } else {
            dict for {net box} $moved {
                dict set boxes $net $box
            }
            incr count
        }
    }
    return $count
}
