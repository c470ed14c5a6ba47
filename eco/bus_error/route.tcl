# ----------------------------------------------------------------------------
# route.tcl : routes the edit's nets on M2 and M3 around held wiring
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl

set reports $build/reports

# The router moves other nets' wiring, clock trunks included, so this
# scratch session is read from the edit's DEF and every other net is made
# special with its shapes kept as special wires. Only the planned nets are
# then routable. Their wiring goes back into the edit's DEF in splice.py.
read_physical
read_def $build/be_1_edit.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Plan
# ============================================================================

set plan [dict create]
set handle [open $build/be_1_edit_nets.txt]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    lassign $line kind name layers gained
    dict set plan $name [list $kind $gained]
}
close $handle

# The window holds every pin of the planned nets that the edit touched,
# with room for detours
set margin [expr {10 * $dbu}]
set xs {}
set ys {}
dict for {name entry} $plan {
    lassign $entry kind gained
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name in the edit's DEF"
    }
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$kind ne "branch" || $pin in $gained} {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts [format "route: window %.2f %.2f %.2f %.2f um" {*}[lmap value $window {expr {$value / double($dbu)}}]]

# ============================================================================
# Held wiring
# ============================================================================

proc overlaps {box window} {
    lassign $window x0 y0 x1 y1
    return [expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
}

# Each segment and each via layer of a wire becomes a special box of the
# same net, on the same layer and at the same place
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr count
        }
    }
    odb::dbWire_destroy $wire
    return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $plan [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {[overlaps [$wire getBBox] $window]} {
            incr held_shapes [hold_wire $net]
            incr held_nets
        } else {
            odb::dbWire_destroy $wire
        }
    }
    $net setSpecial
}
puts "route: $held_shapes shapes of $held_nets nets held in the window"

# ============================================================================
# Branches
# ============================================================================

# A branch net keeps its wiring as held shapes and is routed from the
# existing pin nearest its new pins. Its other pins leave it in this
# session only.
proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set handle [open $reports/be_2_branches.rpt w]
dict for {name entry} $plan {
    lassign $entry kind gained
    set net [$block findNet $name]
    if {$kind ne "branch"} {
        if {[$net getWire] ne "NULL"} {
            error "route: $kind net $name still has wiring"
        }
        continue
    }
    set new_pins {}
    set old_pins {}
    foreach iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $gained} {
            lappend new_pins $iterm
        } else {
            lappend old_pins $iterm
        }
    }
    if {[llength $new_pins] != [llength $gained]} {
        error "route: $name lacks some of its new pins"
    }
    lassign [centre [lindex $new_pins 0]] cx cy
    set anchor ""
    set best 1e30
    foreach iterm $old_pins {
        lassign [centre $iterm] x y
        set reach [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$reach < $best} {
            set best $reach
            set anchor $iterm
        }
    }
    if {$anchor eq ""} {
        error "route: $name has no pin to branch from"
    }
    hold_wire $net
    foreach iterm $old_pins {
        if {$iterm ne $anchor} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    puts $handle [format "%-34s from %-40s %6.2f um" $name \
        "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" [expr {$best / double($dbu)}]]
}
close $handle

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal M2-M3
global_route -congestion_report_file $reports/be_2_congestion.rpt -verbose
detailed_route \
    -output_drc $reports/be_2_route_drc.rpt \
    -verbose 1

write_def $build/be_2_scratch.def
