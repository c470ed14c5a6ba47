# ----------------------------------------------------------------------------
# paths.tcl : the flag's new paths in one mode, at SS and FF
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl

set mode    $::env(PATHS_MODE)
set reports $build/reports

suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

define_corners ss ff
foreach corner {ss ff} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [corner_libs [string toupper $corner] $vt] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $macro_lib
}

read_db $build/6_final.odb
set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

# ============================================================================
# Paths
# ============================================================================

# Flag and read register by name, the used list's flag by role. The flag
# reaches ahb_hrdata[2] only through the read data register, so its path
# ends at that register's D pin.
set flag ""
set handle [open $root/eco/bus_error/used_spares.txt]
while {[gets $handle line] >= 0} {
    if {[lindex $line 1] eq "bus_error"} {
        set flag [lindex $line 0]
    }
}
close $handle
if {$flag eq ""} {
    error "paths: no bus_error flop in the used list"
}
set read_pin  [get_pins {u_regs.ahb_hrdata\[2\]$_DFFE_PP_/D}]
set chain_out [get_pins -of_objects [get_nets -of_objects [get_pins $flag/QN]] -filter "direction == input && name == SI"]
set chain_in  [get_pins -of_objects [get_nets -of_objects [get_pins $flag/SI]] -filter "direction == output"]

set paths [list \
    hwdata_to_flag  [list -from [get_ports {ahb_hwdata[2]}] -to [get_pins $flag/D]] \
    set_to_flag     [list -through [get_nets u_regs._407_] -to [get_pins $flag/D]] \
    flag_to_read    [list -from [get_pins $flag/CLK] -to $read_pin] \
    chain_into_flag [list -through $chain_in -to [get_pins $flag/SI]] \
    chain_from_flag [list -from [get_pins $flag/CLK] -to $chain_out]]

set handle [open $reports/be_paths_$mode.rpt w]
puts $handle [format "%-8s %-16s %-6s %10s %10s" mode path corner setup_ps hold_ps]
foreach {name arguments} $paths {
    foreach corner {ss ff} {
        set slacks {}
        foreach delay {max min} {
            set found [find_timing_paths {*}$arguments -path_delay $delay -corner $corner]
            if {[llength $found]} {
                lappend slacks [format %.1f [get_property [lindex $found 0] slack]]
            } else {
                lappend slacks untimed
            }
        }
        puts $handle [format "%-8s %-16s %-6s %10s %10s" $mode $name $corner {*}$slacks]
    }
}
close $handle

file delete $reports/be_paths_${mode}_detail.rpt
foreach {name arguments} $paths {
    foreach {corner delay} {ss max ff min} {
        report_checks {*}$arguments -path_delay $delay -corner $corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $reports/be_paths_${mode}_detail.rpt
    }
}
puts [exec cat $reports/be_paths_$mode.rpt]
