# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan rules on a floorplanned or placed database
# ----------------------------------------------------------------------------

# Usage: ROOT=. ODB=build/monal_dfe/3_place.odb openroad -exit scripts/check_floorplan.tcl
# Prints every violation and exits non-zero if there is one.
# FLOORPLAN_BROKEN=route_layer sets route_layer_max to M8, for the run that
# must fail.

set root $::env(ROOT)
source $root/flow/lib/platform.tcl
source $root/flow/monal_dfe/config.tcl
source $root/flow/lib/outline.tcl

if {[info exists ::env(FLOORPLAN_BROKEN)] && $::env(FLOORPLAN_BROKEN) ne ""} {
    switch -- $::env(FLOORPLAN_BROKEN) {
        route_layer {
            set route_layer_max M8
        }
        default {
            error "FLOORPLAN_BROKEN=$::env(FLOORPLAN_BROKEN) is not a known setting"
        }
    }
    puts "broken setting: route_layer_max $route_layer_max"
}

read_db $::env(ODB)
outline_from_block
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set violations 0
set tolerance 0.01

# The specification's signal layers
set signal_bottom_layer M1
set signal_top_layer    M7

proc violation {message} {
    global violations
    puts "violation: $message"
    incr violations
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

lassign [notch_corner] notch_x notch_y
set core_east  [expr {$die_width - $core_margin}]
set core_north [expr {$die_height - $core_margin}]

# ============================================================================
# Outline and notch keep-out
# ============================================================================

set die [$block getDieArea]
if {abs([microns [$die xMax]] - $die_width) > $tolerance || abs([microns [$die yMax]] - $die_height) > $tolerance} {
    violation "die [microns [$die xMax]] x [microns [$die yMax]] differs from $die_width x $die_height"
}

proc in_notch {box} {
    global notch_x notch_y
    return [expr {[microns [$box xMin]] < $notch_x - 0.001 && [microns [$box yMin]] < $notch_y - 0.001}]
}

foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        violation "row [$row getName] in the notch"
    }
}
# Fixed cells are judged by their outline. Cells that global placement has
# not yet legalized may overlap the notch edge by part of their width, so
# they are judged by their centre; the sign-off placement check holds the
# legalized database to the rows.
proc centre_in_notch {box} {
    global notch_x notch_y
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    return [expr {$x < $notch_x && $y < $notch_y}]
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    if {[$inst isFixed]} {
        set inside [in_notch [$inst getBBox]]
    } else {
        set inside [centre_in_notch [$inst getBBox]]
    }
    if {$inside} {
        violation "instance [$inst getName] in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[in_notch $shape]} {
                violation "[$net getName] grid shape in the notch"
                break
            }
        }
    }
}

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[microns [$box xMin]] <= 0 && [microns [$box yMin]] <= 0 \
            && [microns [$box xMax]] >= $notch_x - $tolerance && [microns [$box yMax]] >= $notch_y - $tolerance} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        violation "no routing blockage over the notch on [$layer getName]"
    }
}

# ============================================================================
# SRAM column
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    violation "[llength $macros] SRAMs, 8 expected"
}

set placed {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        violation "$name orientation [$inst getOrient], R0 expected"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        violation "$name status [$inst getPlacementStatus], fixed expected"
    }
    if {abs($core_east - [microns [$box xMax]]) > 0.1 || [microns [$box xMax]] > $core_east + $tolerance} {
        violation "$name east edge at [microns [$box xMax]], not flush with the core edge $core_east"
    }
    if {[microns [$box yMin]] < $core_margin - $tolerance || [microns [$box yMax]] > $core_north + $tolerance} {
        violation "$name outside the core"
    }
    regexp {engine[^0-9]*([0-9]+)} $name -> engine
    lappend placed [list [microns [$box yMin]] [microns [$box yMax]] $engine $name]
}

set placed [lsort -real -index 0 $placed]
for {set index 1} {$index < [llength $placed]} {incr index} {
    lassign [lindex $placed [expr {$index - 1}]] y0 y1 engine0 name0
    lassign [lindex $placed $index] z0 z1 engine1 name1
    if {$z0 < $y1 - $tolerance} {
        violation "$name0 and $name1 overlap"
    }
    if {$engine1 < $engine0} {
        violation "$name1 (engine $engine1) north of $name0 (engine $engine0)"
    }
    if {$engine1 == $engine0 && $z0 - $y1 > 2 * $macro_halo + $tolerance} {
        violation "banks of engine $engine0 not adjacent"
    }
}

# Rails must cross every gap between SRAM pairs and the hold band beside it.
set column_x [expr {[microns [[[lindex $macros 0] getBBox] xMin]] + 1.0}]
set band_x [expr {$column_x - 1.0 - $macro_halo - $hold_band_width / 2.0}]
proc rail_count {net layer x y0 y1} {
    global dbu
    set count 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
                continue
            }
            set cy [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
            if {[$shape xMin] / $dbu <= $x && [$shape xMax] / $dbu >= $x && $cy > $y0 && $cy < $y1} {
                incr count
            }
        }
    }
    return $count
}
set gaps 0
for {set index 2} {$index < [llength $placed]} {incr index 2} {
    incr gaps
    set gap_y0 [expr {[lindex $placed [expr {$index - 1}] 1] + $macro_halo}]
    set gap_y1 [expr {[lindex $placed $index 0] - $macro_halo}]
    foreach net {VDD VSS} {
        foreach layer {M1 M2} {
            if {[rail_count $net $layer $column_x $gap_y0 $gap_y1] == 0} {
                violation "no $net $layer rail in the SRAM gap at y $gap_y0"
            }
        }
    }
}
foreach entry $placed {
    lassign $entry y0 y1
    foreach net {VDD VSS} {
        if {[rail_count $net M1 $band_x $y0 $y1] == 0} {
            violation "no $net rail in the hold band beside the SRAM at y $y0"
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {x y} {
    global die_width die_height notch_x notch_y tolerance
    if {abs($x - $die_width) < $tolerance} {
        return east
    }
    if {abs($y - $die_height) < $tolerance} {
        return north
    }
    if {(abs($x - $notch_x) < $tolerance && $y <= $notch_y) || (abs($y - $notch_y) < $tolerance && $x <= $notch_x)} {
        return notch
    }
    return other
}

set sides {
    {clk_mod rst_mod_n mod_*}                            notch
    {clk_dsp rst_dsp_n out_*}                            east
    {hclk hresetn ahb_* scan_* test_*}                   north
}
set top_layer [layer_number $signal_top_layer]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            violation "port $name has no pin"
        }
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set edge_x [expr {abs([$box xMax] / $dbu - $die_width) < $tolerance ? $die_width : ([$box xMin] / $dbu < $tolerance ? 0 : $x)}]
            set edge_y [expr {abs([$box yMax] / $dbu - $die_height) < $tolerance ? $die_height : $y}]
            if {abs([$box xMax] / $dbu - $notch_x) < $tolerance || abs([$box xMin] / $dbu - $notch_x) < $tolerance} {
                set edge_x $notch_x
            }
            if {abs([$box yMax] / $dbu - $notch_y) < $tolerance || abs([$box yMin] / $dbu - $notch_y) < $tolerance} {
                set edge_y $notch_y
            }
            set side [pin_side $edge_x $edge_y]
            set expected ""
            foreach {patterns want} $sides {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $want
                    }
                }
            }
            if {$side ne $expected} {
                violation "pin $name on the $side edge, $expected expected"
            }
            if {[layer_number $layer] > $top_layer} {
                violation "pin $name on $layer, above $signal_top_layer"
            }
            if {[string match out_* $name] && $layer ne $pin_layer_out} {
                violation "pin $name on $layer, $pin_layer_out expected over the SRAMs"
            }
            if {$side eq "notch"} {
                set distance [expr {max($notch_x - $x, $notch_y - $y)}]
                if {$distance > $mod_pin_span + 3.0} {
                    violation "pin $name [format %.1f $distance] um from the inner corner"
                }
            }
        }
    }
}

# ============================================================================
# Routing layers
# ============================================================================

set route_bottom [layer_number $route_layer_min]
set route_top    [layer_number $route_layer_max]
if {$route_bottom < [layer_number $signal_bottom_layer] || $route_top > $top_layer} {
    violation "signal layers $route_layer_min to $route_layer_max, outside $signal_bottom_layer to $signal_top_layer"
}
if {$route_bottom > $route_top} {
    violation "route_layer_min $route_layer_min above route_layer_max $route_layer_max"
}

# Pin layers within reach of the router, running away from their edge
set pin_directions {pin_layer_h HORIZONTAL pin_layer_v VERTICAL pin_layer_out HORIZONTAL}
foreach {setting direction} $pin_directions {
    set name [set $setting]
    set level [layer_number $name]
    if {$level < $route_bottom || $level > $route_top} {
        violation "$setting $name outside the signal layers $route_layer_min to $route_layer_max"
    }
    set actual [[[ord::get_db_tech] findLayer $name] getDirection]
    if {$actual ne $direction} {
        violation "$setting $name runs [string tolower $actual], [string tolower $direction] expected"
    }
}

set obstruction_top 0
foreach box [[[ord::get_db] findMaster $macro_master] getObstructions] {
    set obstruction_top [expr {max($obstruction_top, [[$box getTechLayer] getRoutingLevel])}]
}
if {[layer_number $pin_layer_out] <= $obstruction_top} {
    violation "pin_layer_out $pin_layer_out does not clear the SRAM obstruction"
}

# A pin on the east edge or the notch's east edge must be on a horizontal
# layer, and a pin on a north edge on a vertical one, or no track leaves it.
set pin_layers [list $pin_layer_h $pin_layer_v $pin_layer_out]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name [$layer getName]
            if {$name ni $pin_layers} {
                violation "pin [$bterm getName] on $name, not one of the pin layers $pin_layers"
            }
            set east_edge [expr {abs([microns [$box xMax]] - $die_width) < $tolerance \
                || (abs([microns [$box xMin]] - $notch_x) < $tolerance && [microns [$box yMax]] <= $notch_y + $tolerance)}]
            set north_edge [expr {abs([microns [$box yMax]] - $die_height) < $tolerance \
                || (abs([microns [$box yMin]] - $notch_y) < $tolerance && [microns [$box xMax]] <= $notch_x + $tolerance)}]
            if {($east_edge && [$layer getDirection] ne "HORIZONTAL") || ($north_edge && [$layer getDirection] ne "VERTICAL")} {
                violation "pin [$bterm getName] on $name, whose tracks run along its edge"
            }
        }
    }
}

# Grid straps of the widths set for each layer. The rails follow the rows
# on M1 and M2; every strap above them runs in its layer's direction.
set strap_widths [dict create \
    M1 $rail_width M2 $rail_width M5 $m5_width M6 $m6_width M7 $m7_width M8 $m8_width]
set rail_layers {M1 M2}
foreach net {VDD VSS} {
    set straps {}
    set crossing {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            set name [$layer getName]
            if {![dict exists $strap_widths $name]} {
                continue
            }
            set width [expr {min([$shape getDX], [$shape getDY])}]
            if {$width != round([dict get $strap_widths $name] * $dbu)} {
                continue
            }
            dict incr straps $name
            set direction [expr {[$shape getDX] > [$shape getDY] ? "HORIZONTAL" : "VERTICAL"}]
            if {$name ni $rail_layers && $direction ne [$layer getDirection]} {
                dict incr crossing $name
            }
        }
    }
    dict for {name width} $strap_widths {
        if {![dict exists $straps $name]} {
            violation "no $net strap of $width um on $name"
        }
    }
    dict for {name count} $crossing {
        violation "$count $net straps on $name across the layer's direction"
    }
}

# The supply pins sit on the top strap layer, above every signal layer.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        violation "no $net supply pin"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name ni $layers} {
                lappend layers $name
            }
        }
    }
    foreach name $layers {
        if {[layer_number $name] <= $route_top} {
            violation "$net pins on $name, among the signal layers $route_layer_min to $route_layer_max"
        }
    }
}

# ============================================================================
# Supplies
# ============================================================================

set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unpowered < 10} {
                violation "[$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
            }
            incr unpowered
        }
    }
}
if {$unpowered > 10} {
    violation "[expr {$unpowered - 10}] more unconnected supply pins"
}

puts [format "checked %d rows, %d SRAMs, %d SRAM gaps, %d ports" \
    [llength [$block getRows]] [llength $macros] $gaps [llength [$block getBTerms]]]
if {$violations > 0} {
    puts "FAIL: $violations floorplan violations"
    exit 1
}
puts "PASS: floorplan rules"
