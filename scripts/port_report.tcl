# ----------------------------------------------------------------------------
# port_report.tcl : worst port slack by interface, one corner
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe CORNER=SS|FF [MODE=func] [OUT=dir]
#        openroad -no_init -no_splash -exit scripts/port_report.tcl
# Prints the worst setup and hold slack of each port group in one mode on the
# final database with its SPEF. OUT takes the gate-free Liberty copies.
# PORTS_BROKEN=1 looks for a group under a misspelled pattern, and must fail.

proc fail {message} {
    puts "PORT REPORT FAIL: $message"
    exit 1
}

foreach name {ROOT BUILD CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set root     $::env(ROOT)
set database $::env(BUILD)
set corner   $::env(CORNER)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source $root/flow/lib/platform.tcl
set build [expr {[info exists ::env(OUT)] ? $::env(OUT) : $database}]

set groups {
    mod_inputs  input  {mod_i0* mod_q0* mod_i1* mod_q1*}
    out_outputs output {out_*}
    ahb_inputs  input  {ahb_h*}
    ahb_outputs output {ahb_h*}
    hresetn     input  {hresetn}
    resets      input  {rst_mod_n rst_dsp_n}
    scan_in     input  {scan_in*}
    scan_out    output {scan_out*}
}
if {[info exists ::env(PORTS_BROKEN)] && $::env(PORTS_BROKEN) eq "1"} {
    set groups {mod_inputs input {mod_x*}}
}

foreach file [list $database/6_final.odb $database/6_final.spef] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# ============================================================================
# Design
# ============================================================================

suppress_message STA 1111
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [corner_libs $corner $vt] {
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
source $root/constraints/$mode.sdc

# ============================================================================
# Slack by group
# ============================================================================

proc worst {delay direction ports} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    set best ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$best eq "" || $slack < $best} {
            set best $slack
        }
    }
    return $best
}

puts [format "%-12s %-6s %-6s %6s %10s %10s" group mode corner ports setup_ps hold_ps]
foreach {group direction patterns} $groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        fail "no $direction port matches $patterns"
    }
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    if {$setup eq ""} {
        fail "no setup path for $group"
    }
    puts [format "%-12s %-6s %-6s %6d %10.1f %10s" $group $mode $corner [llength $ports] $setup \
        [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
}
puts "PORT REPORT PASS"
