# ----------------------------------------------------------------------------
# outline.tcl : L-shaped outline and region boxes in microns
# ----------------------------------------------------------------------------

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Size
# ============================================================================

# L-shaped core area (um2) of the outline, the notch cut out
proc core_area {} {
    global die_width die_height core_margin
    lassign [notch_corner] nx ny
    set m $core_margin
    return [expr {($die_width - $nx - 2 * $m) * ($die_height - 2 * $m) + $nx * ($die_height - $ny - 2 * $m)}]
}

# Takes die_width and die_height from a loaded block's die bounding box
proc outline_from_block {} {
    global die_width die_height
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$block getDieArea]
    set die_width [expr {[$box xMax] / double($dbu)}]
    set die_height [expr {[$box yMax] / double($dbu)}]
}

# Notch corner, snapped to the site width and the row height
proc notch_corner {} {
    global die_width die_height notch_width_ratio notch_height_ratio
    set x [snap [expr {$notch_width_ratio * $die_width}] 0.054]
    set y [snap [expr {$notch_height_ratio * $die_height}] 0.27]
    return [list $x $y]
}

# Counter-clockwise from the notch's south-east corner
proc die_polygon {} {
    global die_width die_height
    lassign [notch_corner] nx ny
    return [list $nx 0 $die_width 0 $die_width $die_height 0 $die_height 0 $ny $nx $ny]
}

proc core_polygon {} {
    global die_width die_height core_margin
    lassign [notch_corner] nx ny
    set m $core_margin
    set east [expr {$die_width - $m}]
    set north [expr {$die_height - $m}]
    return [list [expr {$nx + $m}] $m $east $m $east $north $m $north \
        $m [expr {$ny + $m}] [expr {$nx + $m}] [expr {$ny + $m}]]
}

# Placement regions from the data flow, each a list of boxes {x0 y0 x1 y1}.
# They tile the core, so every cell falls in exactly one.
proc region_boxes {} {
    global die_width die_height corner_band
    lassign [notch_corner] nx ny
    set band_x [expr {$nx + $corner_band}]
    set band_y [expr {$ny + $corner_band}]
    set fifo_x [expr {$band_x + 15.0}]
    set fifo_y [expr {$band_y + 15.0}]
    set ahb_x0 [expr {0.30 * $die_width}]
    set ahb_x1 [expr {0.60 * $die_width}]
    set ahb_y  [expr {$die_height - 15.0}]
    return [dict create \
        corner     [list [list $nx 0 $band_x $band_y] [list 0 $ny $nx $band_y]] \
        north_west [list [list 0 $band_y $ahb_x0 $die_height] \
                         [list $ahb_x0 $band_y $nx $ahb_y]] \
        north      [list [list $ahb_x0 $ahb_y $ahb_x1 $die_height]] \
        boundary   [list [list $band_x $ny $fifo_x $fifo_y] \
                         [list $nx $band_y $band_x $fifo_y]] \
        east       [list [list $band_x 0 $die_width $ny] \
                         [list $fifo_x $ny $die_width $ahb_y] \
                         [list $nx $fifo_y $fifo_x $ahb_y] \
                         [list $ahb_x1 $ahb_y $die_width $die_height]]]
}

# Units expected in each region, by flattened instance prefix
proc region_units {} {
    return [dict create \
        corner     {u_occ_mod u_rst_mod u_mod_path.u_comb u_mod_path.u_canceller u_mod_path.u_lms} \
        north_west {u_mod_path.u_halfband1 u_mod_path.u_halfband2} \
        north      {u_regs u_hclk_mux} \
        boundary   {u_fifo} \
        east       {u_channel u_occ_dsp u_rst_dsp}]
}
