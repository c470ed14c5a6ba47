# ----------------------------------------------------------------------------
# picture.tcl : routed ECO picture with the new cells marked
# ----------------------------------------------------------------------------

# Runs headless. The cells that the ECO added are those the release's
# database lacks, listed by the edit and the repair rounds.
read_db $::env(BUILD)/$::env(PICTURE_ODB)
set block [ord::get_db_block]

set base_names [dict create]
set handle [open $::env(BUILD)/reports/base_cells.txt]
foreach name [split [read $handle] "\n"] {
    dict set base_names $name 1
}
close $handle

set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $base_names [$inst getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    incr added
}
puts "picture: $added new cells marked"

save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal true} \
    -display_option {Nets/Clock true} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $::env(BUILD)/reports/$::env(PICTURE_PNG)
