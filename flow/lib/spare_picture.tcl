# ----------------------------------------------------------------------------
# spare_picture.tcl : routed picture with the spare groups marked
# ----------------------------------------------------------------------------

# Runs with the GUI on an offscreen display, which draws highlights. The
# block is drawn without wires, so that the groups stand out.
read_db $::env(BUILD)/$::env(PICTURE_ODB)
set block [ord::get_db_block]

set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
        incr marked
    }
}
if {$marked == 0} {
    error "no spare cells to mark"
}
puts "picture: $marked spare cells marked"

set die [$block getDieArea]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $::env(BUILD)/reports/$::env(PICTURE_PNG)
