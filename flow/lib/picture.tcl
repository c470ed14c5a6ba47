# ----------------------------------------------------------------------------
# picture.tcl : layout picture for the documents
# ----------------------------------------------------------------------------

# Runs headless: the Makefile sets QT_QPA_PLATFORM=offscreen. A routed
# picture shows signal and clock wires over the cells, without the fillers.
set routed [expr {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)}]
set wires  [expr {$routed ? "true" : "false"}]

read_db $::env(BUILD)/$::env(PICTURE_ODB)
save_image -width [expr {$routed ? 800 : 640}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option [list {Instances/Physical/Fill cell} [expr {$routed ? "false" : "true"}]] \
    $::env(BUILD)/reports/$::env(PICTURE_PNG)
