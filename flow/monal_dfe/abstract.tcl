# ----------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the L-shaped final block
# ----------------------------------------------------------------------------

set root  $::env(ROOT)
set build $::env(BUILD)
read_db $build/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ============================================================================
# Outline
# ============================================================================

# Die polygon, x y pairs in database units, without the closing point
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [odb::Points_size $points]} {incr index} {
    set point [odb::Points_get $points $index]
    lappend outline [$point getX] [$point getY]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
}
if {[llength $outline] < 8} {
    error "die area is a rectangle, the abstract expects the L"
}

# Horizontal slabs of a rectilinear polygon, each {x0 y0 x1 y1}
proc polygon_boxes {outline} {
    set count [expr {[llength $outline] / 2}]
    set edges {}
    set levels {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lrange $outline [expr {2 * $index}] end] x0 y0
        lassign [lrange [concat $outline $outline] [expr {2 * $index + 2}] end] x1 y1
        lappend levels $y0
        if {$x0 == $x1} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
        }
    }
    set levels [lsort -integer -unique $levels]
    set boxes {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set crossings {}
        foreach edge $edges {
            lassign $edge x bottom top
            if {$bottom <= $low && $top >= $high} {
                lappend crossings $x
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend boxes [list $left $low $right $high]
        }
    }
    return $boxes
}

set boxes [polygon_boxes $outline]

proc inside_outline {box} {
    global boxes
    foreach piece $boxes {
        lassign $piece x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Pins and occupied layers
# ============================================================================

# The polygonal die keeps a system obstruction outside the L on every layer,
# and the floorplan adds its own over the notch. In this session the die is
# set to its bounding box, which removes the first, and the second are
# dropped, so that the writer finds only the layers that the block occupies.
$block setDieArea [$block getDieArea]
foreach obstruction [$block getObstructions] {
    if {![inside_outline [$obstruction getBBox]]} {
        odb::dbObstruction_destroy $obstruction
    }
}

set written $build/6_final.lef.[pid]
write_abstract_lef -bloat_occupied_layers $written
set handle [open $written r]
set text [read $handle]
close $handle
file delete $written

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
    error "no OBS section in the written abstract"
}
set layers {}
foreach {match name} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$section]] {
    if {[[$tech findLayer $name] getType] in {ROUTING CUT}} {
        lappend layers $name
    }
}
if {![llength $layers]} {
    error "the written abstract obstructs no routing layer"
}

# ============================================================================
# Obstructions
# ============================================================================

# The writer obstructs the bounding box. Each occupied routing and cut layer
# is obstructed over the L instead, and implant and well layers are left out
# because the next level only routes over the block.
set obstructions "\n  OBS\n"
foreach layer $layers {
    append obstructions "    LAYER $layer ;\n"
    foreach piece $boxes {
        append obstructions "      RECT [join [lmap value $piece {microns $value}]] ;\n"
    }
}

# The kit's technology LEF leaves the OVERLAP layer undefined, so OpenROAD
# skips this polygon with a warning and keeps the outline from the
# obstructions above.
append obstructions "    LAYER OVERLAP ;\n"
append obstructions "      POLYGON [join [lmap value $outline {microns $value}]] ;\n"
append obstructions "  END\n"

set text [string replace $text {*}$section $obstructions]
set partial $build/6_final.lef.[pid]
set handle [open $partial w]
puts -nonewline $handle $text
close $handle
file rename -force $partial $build/6_final.lef

puts "abstract: [llength $layers] layers obstructed over [llength $boxes] boxes, outline [llength $outline] coordinates"
