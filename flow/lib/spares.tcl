# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups, their plan and creation
# ----------------------------------------------------------------------------

# Every group is spare_gNN: the cells spare_gNN_ROLE and the tie net
# spare_gNN_tie_net, which holds every input low.

proc spare_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc spare_microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ============================================================================
# Plan
# ============================================================================

# Boxes {x0 y0 x1 y1} in microns that no group may touch: the SRAMs with
# their halo, the placement blockages (hold bands, clock-root corner, notch)
# and the notch itself.
proc spare_keepouts {} {
    global macro_master macro_halo core_margin
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[spare_microns [$box xMin]] - $macro_halo}] \
                [expr {[spare_microns [$box yMin]] - $macro_halo}] \
                [expr {[spare_microns [$box xMax]] + $macro_halo}] \
                [expr {[spare_microns [$box yMax]] + $macro_halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
            [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
    }
    lassign [notch_corner] nx ny
    lappend boxes [list 0.0 0.0 [expr {$nx + $core_margin}] [expr {$ny + $core_margin}]]
    return $boxes
}

# A point snapped to the site grid and to the middle of a row, so that the
# group's three rows are the point's row and its two neighbours
proc spare_snap {x y} {
    global core_margin
    set row [expr {floor(($y - $core_margin) / 0.27)}]
    return [list [snap $x 0.054] [expr {$core_margin + 0.27 * $row + 0.135}]]
}

# A group's footprint, centred on its snapped point, lies in the core and
# clear of every keep-out.
proc spare_fits {x y keepouts} {
    global die_width die_height core_margin spare_half_width spare_half_height
    set x0 [expr {$x - $spare_half_width}]
    set x1 [expr {$x + $spare_half_width}]
    set y0 [expr {$y - $spare_half_height}]
    set y1 [expr {$y + $spare_half_height}]
    if {$x0 < $core_margin || $y0 < $core_margin \
            || $x1 > $die_width - $core_margin || $y1 > $die_height - $core_margin} {
        return 0
    }
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 0
        }
    }
    return 1
}

# Nearest place that fits, by Manhattan distance on a 0.54 x 0.27 um grid,
# or an empty list beyond max_move
proc spare_nearest_fit {x y keepouts max_move} {
    set point [spare_snap $x $y]
    if {[spare_fits {*}$point $keepouts]} {
        return $point
    }
    set steps [expr {int($max_move / 0.27)}]
    for {set ring 1} {$ring <= $steps} {incr ring} {
        set best {}
        for {set j -$ring} {$j <= $ring} {incr j} {
            foreach sign {1 -1} {
                set i [expr {$sign * ($ring - abs($j))}]
                set point [spare_snap [expr {$x + 0.27 * $i}] [expr {$y + 0.27 * $j}]]
                if {[spare_fits {*}$point $keepouts]} {
                    return $point
                }
            }
        }
    }
    return {}
}

# Points of the core where a register can stand, on a 1 um grid
proc spare_samples {} {
    global die_width die_height core_margin macro_master macro_halo
    set keepouts {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            set box [$inst getBBox]
            lappend keepouts [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
                [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
        }
    }
    lassign [notch_corner] nx ny
    lappend keepouts [list 0.0 0.0 [expr {$nx + $core_margin}] [expr {$ny + $core_margin}]]
    set samples {}
    for {set y [expr {$core_margin + 0.5}]} {$y < $die_height - $core_margin} {set y [expr {$y + 1.0}]} {
        for {set x [expr {$core_margin + 0.5}]} {$x < $die_width - $core_margin} {set x [expr {$x + 1.0}]} {
            set free 1
            foreach box $keepouts {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend samples [list $x $y]
            }
        }
    }
    return $samples
}

proc spare_distance {x y points} {
    set best 1e9
    foreach point $points {
        lassign $point px py
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

# The plan, {name x y} for each group. A staggered lattice, whose diamonds
# of radius spare_pitch_y tile the core, is moved clear of the keep-outs,
# which takes the points over the SRAM column into the gaps between the
# pairs. A point is then added where the core is still further than
# spare_plan_reach from every group.
proc spare_plan {} {
    global die_width die_height core_margin spare_pitch_x spare_pitch_y spare_plan_reach
    set keepouts [spare_keepouts]
    set points {}
    set row 0
    for {set y [expr {$core_margin + $spare_pitch_y / 2.0}]} {$y < $die_height - $core_margin} \
            {set y [expr {$y + $spare_pitch_y}]} {
        set start [expr {$core_margin + ($row % 2 ? 0.75 : 0.25) * $spare_pitch_x}]
        for {set x $start} {$x < $die_width - $core_margin} {set x [expr {$x + $spare_pitch_x}]} {
            set point [spare_nearest_fit $x $y $keepouts [expr {$spare_pitch_y / 2.0}]]
            if {[llength $point] && [spare_distance {*}$point $points] > $spare_pitch_y / 2.0} {
                lappend points $point
            }
        }
        incr row
    }

    set samples [spare_samples]
    while {1} {
        set worst 0.0
        set far {}
        foreach sample $samples {
            set d [spare_distance {*}$sample $points]
            if {$d > $worst} {
                set worst $d
                set far $sample
            }
        }
        if {$worst <= $spare_plan_reach} {
            break
        }
        set point [spare_nearest_fit {*}$far $keepouts $spare_pitch_y]
        if {![llength $point]} {
            error "no place for a spare group near $far"
        }
        lappend points $point
    }

    set plan {}
    set index 0
    foreach point $points {
        lassign $point x y
        lappend plan [list [format spare_g%02d $index] [format %.3f $x] [format %.3f $y]]
        incr index
    }
    return $plan
}

# ============================================================================
# Creation
# ============================================================================

# Row that holds a point (dbu)
proc spare_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "no row at [spare_microns $x] [spare_microns $y] um"
}

# global_connect skips dont_touch cells, so each spare is joined to the
# supply of its pin's name when it is created.
proc spare_supply {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "no supply net $name for the spare cells"
    }
    return $net
}

# Creates one group a plan entry at a time: the flops and the tie in the
# point's row, the gates in the rows below and above it, each row centred
# on the point. Cells are PLACED, for detailed placement to legalize.
proc spare_create {plan} {
    global spare_rows spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]
    set created 0
    foreach entry $plan {
        lassign $entry group x y
        set net [odb::dbNet_create $block ${group}_tie_net]
        set row_height [[[spare_row_at [spare_dbu $x] [spare_dbu $y]] getSite] getHeight]
        set offset -1
        foreach cells $spare_rows {
            set width 0
            foreach {role master} $cells {
                incr width [[$db findMaster $master] getWidth]
            }
            set row_y [expr {[spare_dbu $y] + $offset * $row_height}]
            set row [spare_row_at [spare_dbu $x] $row_y]
            set site [[$row getSite] getWidth]
            set left [expr {([spare_dbu $x] - $width / 2) / $site * $site}]
            foreach {role master} $cells {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_$role]
                $inst setOrient [$row getOrient]
                $inst setLocation $left [[$row getBBox] yMin]
                $inst setPlacementStatus PLACED
                set left [expr {$left + [[$inst getMaster] getWidth]}]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] in {POWER GROUND}} {
                        $iterm connect [spare_supply $block [$mterm getName]]
                        continue
                    }
                    if {$master eq [lindex $spare_tie 1] || [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
                if {![string match SDF* $master]} {
                    $inst setDoNotTouch 1
                }
                incr created
            }
            incr offset
        }
        $net setDoNotTouch 1
    }
    return $created
}
