# ----------------------------------------------------------------------------
# fifo_report.tcl : FIFO placement and crossing margins at SS
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe [THREADS=4] [OUT=dir]
#        openroad -no_init -no_splash -exit scripts/fifo_report.tcl
# OUT takes the gate-free Liberty copies instead of BUILD/timing_lib.
# FIFO_BROKEN=1 looks for the FIFO under a misspelled prefix, and must fail.

proc fail {message} {
    puts "FIFO REPORT FAIL: $message"
    exit 1
}

foreach name {ROOT BUILD} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set root     $::env(ROOT)
set database $::env(BUILD)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/lib/platform.tcl

set fifo     u_fifo
set writer   u_mod_path.u_halfband2
set reader   u_channel
set dsp_pipe u_rst_dsp.reset_pipe
if {[info exists ::env(FIFO_BROKEN)] && $::env(FIFO_BROKEN) eq "1"} {
    set fifo u_fifp
}

# ============================================================================
# Libraries, database and constraints
# ============================================================================

# gate_free_copy keeps its copies under $build, which OUT moves off a
# build that must stay read-only.
set build [expr {[info exists ::env(OUT)] ? $::env(OUT) : $database}]

set inputs [list $database/6_final.odb $database/6_final.spef $macro_lib \
    $root/constraints/common.sdc $root/constraints/func.sdc]
foreach vt {LVT RVT SLVT} {
    lappend inputs {*}[corner_libs SS $vt]
}
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing $path"
    }
}

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1010
foreach vt {LVT RVT SLVT} {
    foreach lib [corner_libs SS $vt] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [gate_free_copy $lib]
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db $database/6_final.odb
read_spef $database/6_final.spef

set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/func.sdc

proc ps {value} {
    return [sta::time_sta_ui $value]
}

# ============================================================================
# Placement
# ============================================================================

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc instances {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $prefix.* [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Mean of the cell centres, and the box of the cells themselves (um)
proc spread {what insts} {
    global dbu
    if {![llength $insts]} {
        fail "no cell of $what"
    }
    set x_sum 0.0
    set y_sum 0.0
    lassign {1e12 1e12 -1e12 -1e12} x_min y_min x_max y_max
    foreach inst $insts {
        set box [$inst getBBox]
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    set count [llength $insts]
    set centre [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    return [lmap value [concat $centre $x_min $y_min $x_max $y_max] {
        expr {$value / $dbu}
    }]
}

# The FIFO's registers by clock: each side holds the synchronizers that it
# clocks.
proc side {clock} {
    global fifo
    set found {}
    foreach cell [all_registers -cells -clock $clock] {
        if {[string match $fifo.* [get_full_name $cell]]} {
            lappend found [sta::sta_to_db_inst $cell]
        }
    }
    return $found
}

set fifo_cells [instances $fifo]
lassign [spread "the FIFO ($fifo)" $fifo_cells] fifo_x fifo_y x_min y_min x_max y_max
set write_cells [side clk_mod]
lassign [spread "the FIFO write side" $write_cells] write_x write_y
set read_cells [side clk_dsp]
lassign [spread "the FIFO read side" $read_cells] read_x read_y
set writer_cells [instances $writer]
lassign [spread "halfband 2 ($writer)" $writer_cells] writer_x writer_y

puts ""
puts [format "%-26s %6s %-16s %s" placement cells "centre (um)" "box or offset (um)"]
puts [format "%-26s %6d (%5.1f, %5.1f)   x %.1f to %.1f, y %.1f to %.1f" \
    "FIFO" [llength $fifo_cells] $fifo_x $fifo_y $x_min $x_max $y_min $y_max]
puts [format "%-26s %6d (%5.1f, %5.1f)   %.1f east of halfband 2" \
    "write side (clk_mod flops)" [llength $write_cells] $write_x $write_y \
    [expr {$write_x - $writer_x}]]
puts [format "%-26s %6d (%5.1f, %5.1f)   %.1f east of the write side" \
    "read side (clk_dsp flops)" [llength $read_cells] $read_x $read_y \
    [expr {$read_x - $write_x}]]
puts [format "%-26s %6d (%5.1f, %5.1f)" \
    "halfband 2" [llength $writer_cells] $writer_x $writer_y]

# ============================================================================
# Paths into, across and out of the FIFO
# ============================================================================

proc cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
        fail "no cell matches $pattern"
    }
    return $found
}

# Endpoints, worst slack (ps), bound (ps) and clocks of one path class. A
# crossing must end on its set_max_delay and an in-domain path on a register
# check, so that a lost exception shows as a failure and not as a margin.
# With -ignore_clock_latency the required time of a crossing is its bound
# less the capturing flop's setup, so the bound is read back from the path.
proc measure {what from to delay kind} {
    set ends [find_timing_paths -from $from -to $to -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "no $delay path for $what"
    }
    set endpoints {}
    set worst ""
    set bounds {}
    set clocks {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        set launch [get_name [get_property $end startpoint_clock]]
        set capture [get_name [$end target_clk]]
        if {$kind eq "crossing"} {
            if {![$end is_path_delay]} {
                fail "$what ends on $pin without its set_max_delay"
            }
            set bound [expr {[ps [$end data_required_time]] + [ps [$end margin]]}]
        } else {
            if {[$end is_path_delay] || ![$end is_check]} {
                fail "$what ends on $pin without a register check"
            }
            set bound [clock_period $capture]
        }
        dict set bounds [format %.2f $bound] {}
        dict set clocks [expr {$launch eq $capture ? $launch : "$launch to $capture"}] {}
        dict set endpoints $pin {}
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    foreach {name values} [list bound $bounds clock $clocks] {
        if {[dict size $values] != 1} {
            fail "$what has more than one $name: [join [dict keys $values] {, }]"
        }
    }
    return [list [dict size $endpoints] $worst \
        [lindex [dict keys $bounds] 0] [lindex [dict keys $clocks] 0]]
}

set classes [list \
    "storage words to read data" \
        [cells $fifo.storage*] [cells $fifo.rd_data*] crossing \
    "write pointer to read synchronizer" \
        [cells $fifo.wr_gray*] [cells $fifo.g_pointer*.u_write_to_read.*] crossing \
    "write flush to read synchronizer" \
        [cells $fifo.wr_clear*] [cells $fifo.u_clear_to_read.*] crossing \
    "read pointer to write synchronizer" \
        [cells $fifo.rd_gray*] [cells $fifo.g_pointer*.u_read_to_write.*] crossing \
    "clk_dsp reset to write synchronizer" \
        [cells $dsp_pipe*] [cells $fifo.u_reset_to_write.*] crossing \
    "halfband 2 into the FIFO" \
        [cells $writer.*] [cells $fifo.*] domain \
    "FIFO to channel filter" \
        [cells $fifo.*] [cells $reader.*] domain]

puts ""
puts [format "%-36s %-18s %9s %9s %-9s %9s %9s" \
    path clocks endpoints "bound ps" bound "setup ps" "hold ps"]
foreach {what from to kind} $classes {
    lassign [measure $what $from $to max $kind] endpoints setup bound clocks
    set hold -
    if {$kind eq "domain"} {
        set hold [format %+.1f [lindex [measure $what $from $to min $kind] 1]]
    }
    puts [format "%-36s %-18s %9d %9.2f %-9s %+9.1f %9s" $what $clocks $endpoints \
        $bound [expr {$kind eq "crossing" ? "max delay" : "period"}] $setup $hold]
}

puts ""
puts "FIFO REPORT PASS"
