# ----------------------------------------------------------------------------
# picture.tcl : routed ECO pictures with the new cells marked
# ----------------------------------------------------------------------------

# Runs with the GUI on an offscreen display, which draws highlights and
# labels. The cells that the ECO added are those the release's database
# lacks. The block and the output registers' corner are drawn without wires,
# so that the marked cells stand out.
read_db $::env(BUILD)/$::env(PICTURE_ODB)
set block [ord::get_db_block]

set base_names [dict create]
set handle [open $::env(BUILD)/reports/base_cells.txt]
foreach name [split [read $handle] "\n"] {
    dict set base_names $name 1
}
close $handle

set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $base_names [$inst getName]]} {
        continue
    }
    lappend added $inst
    gui::highlight_inst [$inst getName] 1
    gui::selection_add_inst [$inst getName]
}
puts "picture: [llength $added] new cells marked"

# Labels beside the two groups of new cells, in um to the right (+) or left
# (-) of the group
foreach {pattern text offset} {u_regs.* "CTRL IQ_SWAP" -24.0 u_channel.* "output selection" -30.0} {
    set xs {}
    set ys {}
    foreach inst $added {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            lappend xs [expr {$x / 1000.0}]
            lappend ys [expr {$y / 1000.0}]
        }
    }
    if {[llength $xs]} {
        set x [expr {$offset > 0 ? [tcl::mathfunc::max {*}$xs] + $offset : [tcl::mathfunc::min {*}$xs] + $offset}]
        gui::add_label $x [expr {[tcl::mathfunc::max {*}$ys] - 2.0}] $text
    }
}

set png $::env(BUILD)/reports/$::env(PICTURE_PNG)
set die [$block getDieArea]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $png

save_image -width 600 -area {126 44 146.016 72} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    [file rootname $png]_outputs.png
