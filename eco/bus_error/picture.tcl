# ----------------------------------------------------------------------------
# picture.tcl : routed block and close view with the used spares marked
# ----------------------------------------------------------------------------

# Runs with the GUI on an offscreen display, which draws highlights. Unused
# spares are in the first highlight group and used spares in the second.
# The close view shows the edit's nets over the base wiring.
read_db $::env(BUILD)/6_final.odb
set block [ord::get_db_block]

set used {}
set handle [open $::env(SPARES_USED)]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend used [lindex $line 0]
    }
}
close $handle

set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name in $used} {
        gui::highlight_inst $name 2
        incr marked
    } elseif {[string match spare_* $name]} {
        gui::highlight_inst $name 1
    }
}
if {$marked != [llength $used]} {
    error "picture: $marked of [llength $used] used spares found"
}

set die [$block getDieArea]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $::env(BUILD)/reports/6_final_spares.png

# Close view: the used cells' box with 4 um around it, edit nets marked
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $used {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
gui::clear_highlights -1
foreach net [$block getNets] {
    if {[string match u_regs.bus_error* [$net getName]] || [$net getName] eq "u_regs.ahb_hrdata_2_d"} {
        gui::highlight_net [$net getName] 3
    }
}
foreach name $used {
    gui::highlight_inst $name 2
}
save_image -width 800 -area [list [expr {$x0 / 1000.0 - 4}] [expr {$y0 / 1000.0 - 4}] \
    [expr {$x1 / 1000.0 + 4}] [expr {$y1 / 1000.0 + 4}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(BUILD)/reports/6_final_edit.png
