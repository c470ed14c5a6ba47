# ----------------------------------------------------------------------------
# floorplan.tcl : L-shaped outline, SRAM column, pins and taps
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/outline.tcl

read_physical
read_libraries
read_verilog $build/1_synth.v
link_design $design_name
read_sdc [flow_sdc]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

# Cell and macro area of the netlist against the held core
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "netlist area %.1f um2 in a core of %.1f um2: starting utilization %.1f%%" \
    $netlist_area [core_area] [expr {100.0 * $netlist_area / [core_area]}]]

# The die is the L itself, so the notch has no rows, no grid and no
# routing by construction.
initialize_floorplan -site $site_name \
    -die_area [die_polygon] \
    -core_area [core_polygon]
source $platform_dir/openRoad/make_tracks.tcl

# Block the notch on every routing layer as well, for tools that read only
# the bounding box.
lassign [notch_corner] notch_x notch_y
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 [to_dbu $notch_x] [to_dbu $notch_y]
    }
}
odb::dbBlockage_create $block 0 0 [to_dbu $notch_x] [to_dbu $notch_y]

set core_east  [expr {$die_width - $core_margin}]
set core_north [expr {$die_height - $core_margin}]
set core_south $core_margin
puts [format "outline %.3f x %.3f um, notch %.3f x %.3f um" \
    $die_width $die_height $notch_x $notch_y]

# ============================================================================
# SRAM column
# ============================================================================

# Order by engine index, then sample bank before coefficient bank, so that
# engine 0 is at the south end and each engine's banks are adjacent.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {engine[^0-9]*([0-9]+)} $name -> engine]} {
        error "no engine index in SRAM instance $name"
    }
    if {[regexp -nocase {coef} $name]} {
        set bank 1
    } elseif {[regexp -nocase {sample|delay|data} $name]} {
        set bank 0
    } else {
        error "no bank kind in SRAM instance $name"
    }
    lappend macros [list $engine $bank $inst]
}
if {[llength $macros] != 8} {
    error "expected 8 $macro_master instances, found [llength $macros]"
}
set macros [lsort -integer -index 1 $macros]
set macros [lsort -integer -index 0 $macros]

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width  [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# The SRAM pins are one wire wide at the M4 track pitch, so an SRAM whose
# pins fall between tracks leaves the router no legal wire into them. Each
# SRAM is raised to the next height that puts its pin centres on M4 tracks.
set macro_pins {}
foreach mterm [$macro_master_db getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend macro_pins [list [[$box getTechLayer] getName] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
}
set macro_pin_layer [lindex $macro_pins 0 0]
set macro_pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_pin_layer]]
lassign [$macro_pin_grid getGridPatternY 0] track_origin track_count track_pitch
set pin_phase [expr {([lindex $macro_pins 0 1] - $track_origin) % $track_pitch}]
foreach pin $macro_pins {
    lassign $pin layer centre
    if {$layer ne $macro_pin_layer || ($centre - $track_origin) % $track_pitch != $pin_phase} {
        error "$macro_master pins do not share one $macro_pin_layer track phase"
    }
}

proc pins_on_tracks {y} {
    global pin_phase track_pitch
    return [expr {$y + (($track_pitch - ($y + $pin_phase) % $track_pitch) % $track_pitch)}]
}

# Flush with the east core edge, pairs centred in four equal slots. The
# upper SRAM's lowest pin lies 0.048 um above its edge, and the lower SRAM's
# M4 obstruction counts as wide metal, which needs 0.072 um. Abutted, the pair
# left one marker that detailed routing never cleared, so the two stand one
# M4 track apart.
set macro_x [expr {floor(($core_east - $macro_width) / 0.054) * 0.054}]
set slot [expr {($core_north - $core_south) / 4.0}]
set pair_height [expr {2 * $macro_height + $pair_gap}]
set pair_bottom {}
for {set engine 0} {$engine < 4} {incr engine} {
    set pair_y [expr {$core_south + $engine * $slot + ($slot - $pair_height) / 2.0}]
    dict set pair_bottom $engine [pins_on_tracks [to_dbu [snap $pair_y 0.27]]]
}
foreach entry $macros {
    lassign $entry engine bank inst
    set y [pins_on_tracks [expr {[dict get $pair_bottom $engine] + $bank * ([$macro_master_db getHeight] + [to_dbu $pair_gap])}]]
    $inst setOrient R0
    $inst setLocation [to_dbu $macro_x] $y
    $inst setPlacementStatus FIRM
    puts [format "macro %-60s engine %d bank %d at %.3f %.3f" \
        [$inst getName] $engine $bank $macro_x [expr {$y / double($dbu)}]]
}

# Taps every row within the kit's distance. The small halo keeps the rows,
# and so the rails, in the gaps between SRAM pairs.
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ============================================================================
# Placement blockages
# ============================================================================

# Both blockages are soft: global placement keeps every cell out, while
# repair and the clock tree may still place buffers there.

# Hold band west of each SRAM pair, for the buffers that the SRAM inputs need
# after the clock tree
set band_x0 [expr {$macro_x - $macro_halo - $hold_band_width}]
set band_x1 [expr {$macro_x - $macro_halo}]
dict for {engine bottom} $pair_bottom {
    set pair_y [expr {$bottom / double($dbu)}]
    create_blockage -region [list $band_x0 $pair_y $band_x1 [expr {$pair_y + $pair_height}]] -soft
}

# Inner corner, where the clk_mod root, the modulator pins and the tap
# fan-out to the canceller multipliers meet
set cap_x0 [expr {$notch_x + $core_margin}]
set cap_y0 [expr {$notch_y + $core_margin}]
create_blockage -region [list $cap_x0 $cap_y0 \
    [expr {$cap_x0 + $corner_cap_size}] [expr {$cap_y0 + $corner_cap_size}]] -soft

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

# Nearest track of a layer to a coordinate along a die edge
proc track_near {layer_name microns} {
    global block dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set index [expr {round(([to_dbu $microns] - $origin) / double($pitch))}]
    return [expr {($origin + $index * $pitch) / double($dbu)}]
}

# A pin astride the die edge or between two tracks has no access point that
# the detailed router can reach. Each pin is therefore centred on a track and
# lies wholly inside the die, against the edge named by side.
proc edge_pin {name layer side along} {
    global die_width die_height notch_x notch_y pin_depth dbu
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set along [track_near $layer $along]
    set inset [expr {$pin_depth / 2.0}]
    switch $side {
        east {
            set location [list [expr {$die_width - $inset}] $along]
        }
        north {
            set location [list $along [expr {$die_height - $inset}]]
        }
        notch_east {
            set location [list [expr {$notch_x + $inset}] $along]
        }
        notch_north {
            set location [list $along [expr {$notch_y + $inset}]]
        }
    }
    if {$side in {east notch_east}} {
        set size [list $pin_depth $width]
    } else {
        set size [list $width $pin_depth]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Spread pins evenly along one edge, from one coordinate to another
proc spread_pins {names layer side from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        edge_pin $name $layer $side [expr {$from + $index * $step}]
        incr index
    }
}

# Modulator: sample 0 on the notch's east edge, sample 1 on its north edge,
# clk_mod at the inner corner.
edge_pin clk_mod $pin_layer_v notch_north [expr {$notch_x - 0.5}]
spread_pins [port_names {rst_mod_n mod_i0* mod_q0*}] $pin_layer_h notch_east \
    [expr {$notch_y - 2.0}] [expr {$notch_y - 2.0 - $mod_pin_span}]
spread_pins [port_names {mod_i1* mod_q1*}] $pin_layer_v notch_north \
    [expr {$notch_x - 2.0}] [expr {$notch_x - 2.0 - $mod_pin_span}]

# Baseband: outputs on M6 over the SRAM obstruction, clock and reset on M4
# in the gap between the middle SRAM pairs.
set middle_y [expr {$core_south + 2 * $slot}]
edge_pin clk_dsp $pin_layer_h east $middle_y
edge_pin rst_dsp_n $pin_layer_h east [expr {$middle_y - 1.0}]
set output_names [port_names {out_valid out_i* out_q*}]
set output_span [expr {0.384 * ([llength $output_names] - 1)}]
spread_pins $output_names $pin_layer_out east \
    [expr {$middle_y - $output_span / 2.0}] [expr {$middle_y + $output_span / 2.0}]

# AHB in the north centre, test ports east of it
set ahb_names [port_names {hclk hresetn ahb_*}]
set ahb_span [expr {0.288 * ([llength $ahb_names] - 1)}]
set ahb_x0 [expr {0.45 * $die_width - $ahb_span / 2.0}]
spread_pins $ahb_names $pin_layer_v north $ahb_x0 [expr {$ahb_x0 + $ahb_span}]
set test_names [port_names {scan_clk scan_en test_mode test_occ_sel scan_in* scan_out*}]
set test_x0 [expr {$ahb_x0 + $ahb_span + 4.0}]
spread_pins $test_names $pin_layer_v north \
    $test_x0 [expr {$test_x0 + 0.288 * ([llength $test_names] - 1)}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}

# ============================================================================
# Clock cells
# ============================================================================

# The OCC and hclk mux cells sit on the clock paths: give them SLVT.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(u_occ_mod|u_occ_dsp|u_hclk_mux)\.} $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_[RL]$} $master -> base]} {
        continue
    }
    if {![string match {DFF*} $base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    }
}

# Fix an instance on the first free sites of the row that holds (x, y)
proc fix_in_row {inst x y} {
    global block
    set x_dbu [to_dbu $x]
    set y_dbu [to_dbu $y]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y_dbu < [$box yMin] || $y_dbu >= [$box yMax] || $x_dbu < [$box xMin] || $x_dbu >= [$box xMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set width [[$inst getMaster] getWidth]
        set left [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
        while {$left + $width <= [$box xMax]} {
            set free 1
            foreach other [$block getInsts] {
                if {$other eq $inst || ![$other isPlaced]} {
                    continue
                }
                set taken [$other getBBox]
                if {[$taken yMin] < [$box yMax] && [$taken yMax] > [$box yMin] \
                        && [$taken xMin] < $left + $width && [$taken xMax] > $left} {
                    set free 0
                    set left [expr {$left + (([$taken xMax] - $left + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                return [expr {($left + $width) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
            }
        }
    }
    error "no free row sites at $x $y for [$inst getName]"
}

# Root each fast clock at its pin: the OCC's selecting cell and clock gate
# go beside clk_mod in the inner corner and beside clk_dsp on the east edge.
set clock_roots [list \
    u_occ_mod [expr {$notch_x + $core_margin + 0.5}] [expr {$notch_y + $core_margin + 0.1}] \
    u_occ_dsp [expr {$core_east - 4.0}] $middle_y]
foreach {occ x y} $clock_roots {
    foreach pattern {AO22* ICG*} {
        foreach inst [$block getInsts] {
            if {[string match "$occ.*" [$inst getName]] && [string match $pattern [[$inst getMaster] getName]]} {
                set x [fix_in_row $inst $x $y]
                lassign [$inst getLocation] left bottom
                puts [format "clock root %-40s at %.3f %.3f" [$inst getName] \
                    [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
            }
        }
    }
}

save_stage 2_1_floorplan.odb
