# ----------------------------------------------------------------------------
# clocking_report.tcl : scan_en, clock mux and port register figures
# ----------------------------------------------------------------------------

# Usage: ODB=build/monal_dfe/6_final.odb SPEF=build/monal_dfe/6_final.spef
#        [OUT=dir] [THREADS=2] openroad -no_init -no_splash -exit scripts/clocking_report.tcl
# Runs one timing session per mode and corner and prints one line per figure.
# OUT takes the gate-free Liberty copies instead of the database's folder.
# SPARES_USED names the list of spares that a change uses (INSTANCE ROLE
# [PIN ...] a line), whose flops are counted as functional registers.
# CLOCKING_BROKEN=1 disconnects the SE pin of one scan flop, the first used
# spare flop when there is a list, and must fail.

proc fail {message} {
    puts "CLOCKING REPORT FAIL: $message"
    exit 1
}

foreach name {ODB SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
    if {![file exists $::env($name)]} {
        fail "missing $::env($name)"
    }
}
set script [file normalize [info script]]
set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [file dirname [file dirname $script]]}]
set broken [expr {[info exists ::env(CLOCKING_BROKEN)] && $::env(CLOCKING_BROKEN) eq "1"}]

# ============================================================================
# Sessions
# ============================================================================

# Each mode and corner is timed in its own session, as sign-off does, so the
# script runs itself once for each and collects the figure lines.
if {![info exists ::env(CLOCKING_SESSION)]} {
    set figures {}
    foreach session {{capture SS} {func SS} {func FF}} {
        set ::env(CLOCKING_SESSION) $session
        set pipe [open [list | openroad -no_init -no_splash -exit $script 2>@1] r]
        set finished 0
        while {[gets $pipe line] >= 0} {
            puts $line
            if {[string match "figure *" $line]} {
                lappend figures $line
            }
            if {$line eq "CLOCKING SESSION PASS $session"} {
                set finished 1
            }
        }
        if {[catch {close $pipe}] || !$finished} {
            fail "the $session session did not finish"
        }
    }

    set row "%-26s %-8s %-6s %9s  %s"
    puts ""
    puts [format $row figure mode corner value_ps note]
    foreach line $figures {
        if {![regexp {^figure\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*(.*)$} $line -> name mode corner value note]
                || ![string is double -strict $value]} {
            fail "unparsed figure line: $line"
        }
        puts [format $row $name $mode $corner $value $note]
    }
    if {$broken} {
        fail "CLOCKING_BROKEN=1 was not detected"
    }
    puts "CLOCKING REPORT PASS"
    exit 0
}

lassign $::env(CLOCKING_SESSION) mode corner
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
source $root/flow/lib/platform.tcl

# gate_free_copy keeps its copies under $build.
set build [expr {[info exists ::env(OUT)] ? $::env(OUT) : [file dirname $::env(ODB)]}]

# ============================================================================
# Design
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1010
foreach vt {LVT RVT SLVT} {
    foreach lib [corner_libs $corner $vt] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [gate_free_copy $lib]
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# ============================================================================
# Used spares
# ============================================================================

# Spare flops of the list, name -> role
set used_flops [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file readable $::env(SPARES_USED)]} {
        fail "no used spare list $::env(SPARES_USED)"
    }
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} {
            continue
        }
        lassign $line name role
        set inst [[ord::get_db_block] findInst $name]
        if {![regexp {^[a-z][a-z0-9_]*$} $role]} {
            fail "used spare list: '$line' has no role word after the cell name"
        }
        if {$inst eq "NULL"} {
            fail "used spare $name is not in the design"
        }
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set used_flops $name $role
        }
    }
    close $handle
    puts "used spare flops: [dict size $used_flops] from $::env(SPARES_USED)"
}

# Damage the capture session only, on the SE pin of the first used spare
# flop, or else of the first scan flop by name
if {$broken && $mode eq "capture"} {
    set names [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        $inst getName
    }]]
    if {[dict size $used_flops]} {
        set names [dict keys $used_flops]
    }
    set victim [[[ord::get_db_block] findInst [lindex $names 0]] findITerm SE]
    puts "CLOCKING_BROKEN: disconnecting [lindex $names 0]/SE"
    $victim disconnect
}

set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc
sta::worst_slack_cmd max

# ============================================================================
# Measures
# ============================================================================

proc ps {value} {
    return [sta::time_sta_ui $value]
}

proc figure {name value {note ""}} {
    global mode corner
    if {$value eq ""} {
        fail "$name: no value in $mode $corner"
    }
    puts [format "figure %-26s %-8s %-6s %9.1f  %s" $name $mode $corner $value $note]
}

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "no pin $name"
    }
    return $pin
}

# Latest arrival (s) at a pin of a path launched by one clock
proc latest_arrival {pin clock {edges {rise fall}}} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach edge $edges {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 3] ne $clock} {
                continue
            }
            set time [$path arrival]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

proc worst_slack {paths} {
    set worst ""
    set endpoint ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $worst $endpoint]
}

# Rising clock edge at a selecting cell's output, from the clock port
proc select_cell {figure_name name clock input} {
    set input_time [latest_arrival [find_pin $name/$input] $clock rise]
    set output_time [latest_arrival [find_pin $name/Y] $clock rise]
    if {$input_time eq "" || $output_time eq ""} {
        fail "$clock does not pass $name"
    }
    set cell [format %.1f [ps [expr {$output_time - $input_time}]]]
    figure $figure_name [ps $output_time] "$name/Y, $input to Y $cell"
}

# Clock pins of the first registers behind the ports, by clock
proc port_registers {clock ports} {
    set found {}
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    foreach {key objects} [list -from $inputs -to $outputs] {
        if {![llength $objects]} {
            continue
        }
        set paths [find_timing_paths $key $objects -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            if {$key eq "-from"} {
                if {[get_name [get_property $path endpoint_clock]] ne $clock} {
                    continue
                }
                set pin [get_property $path endpoint_clock_pin]
            } else {
                if {[get_name [get_property $path startpoint_clock]] ne $clock} {
                    continue
                }
                set cell [get_cells -of_objects [get_property $path startpoint]]
                set pin [get_pins -of_objects $cell -filter "is_clock"]
            }
            dict set found [get_full_name $pin] $pin
        }
    }
    return $found
}

# ============================================================================
# scan_en in capture
# ============================================================================

if {$mode eq "capture"} {
    # Spare flops have SE tied low until a change uses them
    set se_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $used_flops [$inst getName]]} {
            continue
        }
        if {[$inst findITerm SE] ne "NULL"} {
            lappend se_pins [find_pin [$inst getName]/SE]
        }
    }
    if {![llength $se_pins]} {
        fail "no SE pin"
    }

    set port_time [latest_arrival [sta::find_pin scan_en] scan_clk]
    if {$port_time eq ""} {
        fail "scan_en has no arrival at its port"
    }
    set last ""
    set last_pin ""
    set missing {}
    foreach pin $se_pins {
        set time [latest_arrival $pin scan_clk]
        if {$time eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        if {$last eq "" || $time > $last} {
            set last $time
            set last_pin [get_full_name $pin]
        }
    }
    if {[llength $missing]} {
        fail "scan_en does not reach [llength $missing] SE pins: [lrange $missing 0 4]"
    }
    set reach [ps [expr {$last - $port_time}]]
    figure scan_en_last_se $reach "$last_pin, [llength $se_pins] SE pins"
    dict for {name role} $used_flops {
        set time [latest_arrival [find_pin $name/SE] scan_clk]
        puts [format "used spare flop %s (%s): scan_en reaches SE %.1f ps after the port" \
            $name $role [ps [expr {$time - $port_time}]]]
    }

    # The first OCC pulse leaves 19 to 21 clk_mod periods after scan_en falls.
    set first_pulse [expr {19 * [clock_period clk_mod]}]
    figure scan_en_first_pulse_margin [expr {$first_pulse - $reach}] \
        [format "first clk_mod pulse at %.1f ps" $first_pulse]

    lassign [worst_slack [find_timing_paths -from [get_ports scan_en] -to [get_clocks {clk_mod clk_dsp}] \
        -path_delay max -group_path_count 1]] slack endpoint
    figure scan_en_bound_setup $slack $endpoint
    lassign [worst_slack [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]] \
        slack endpoint
    figure scan_en_hold $slack $endpoint
}

# ============================================================================
# Clock muxes and hclk sinks in func
# ============================================================================

if {$mode eq "func"} {
    select_cell clk_mod_select_cell u_occ_mod.u_clock_mux.u_cell clk_mod A1
    select_cell clk_dsp_select_cell u_occ_dsp.u_clock_mux.u_cell clk_dsp A1
    select_cell hclk_mux u_hclk_mux.u_cell hclk A1

    # Late rising edge at every register clock pin of hclk, as for the trees
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock hclk] -filter "is_clock"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set time [latest_arrival $pin hclk rise]
        if {$time eq ""} {
            fail "hclk does not reach [get_full_name $pin]"
        }
        lappend times [ps $time]
    }
    if {![llength $times]} {
        fail "hclk has no register clock pin"
    }
    set first [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    figure hclk_first_sink $first "[llength $times] register clock pins"
    figure hclk_last_sink $latest
    figure hclk_skew [expr {$latest - $first}]

    # Each used spare flop is a register of one functional clock
    dict for {name role} $used_flops {
        set clocks {}
        foreach clock {clk_mod clk_dsp hclk} {
            set registers [lmap cell [all_registers -clock $clock] {get_full_name $cell}]
            if {$name in $registers} {
                lappend clocks $clock
            }
        }
        if {[llength $clocks] != 1} {
            fail "used spare flop $name ($role) is a register of {$clocks}, not of one functional clock"
        }
        puts "used spare flop $name ($role): register of $clocks"
    }

    # Mean arrival, midway between early and late, as the SDC takes it
    foreach clock {clk_mod clk_dsp hclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] != 1} {
            fail "no mean arrival of $clock"
        }
        set mean($clock) [lindex [dict values $means] 0]
        figure ${clock}_mean [ps $mean($clock)] "[dict size $pins] register clock pins"
    }
}

# ============================================================================
# Port registers against the mean at SS
# ============================================================================

if {$mode eq "func" && $corner eq "SS"} {
    set port_groups {
        clk_mod {mod_*}
        clk_dsp {out_*}
        hclk    {ahb_* hresetn}
    }
    foreach {clock ports} $port_groups {
        set registers [port_registers $clock $ports]
        if {![dict size $registers]} {
            fail "no port register on $clock behind $ports"
        }
        set largest ""
        set where ""
        dict for {name pin} $registers {
            set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrival $clock]} {
                fail "$clock does not reach $name"
            }
            set offset [ps [expr {[lindex [dict values [dict get $arrival $clock]] 0] - $mean($clock)}]]
            if {$largest eq "" || abs($offset) > abs($largest)} {
                set largest $offset
                set where $name
            }
        }
        figure ${clock}_port_offset [expr {abs($largest)}] \
            [format "%+.1f ps at %s, %d port registers" $largest $where [dict size $registers]]
    }
}

puts "CLOCKING SESSION PASS $mode $corner"
