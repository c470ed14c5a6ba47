# ----------------------------------------------------------------------------
# scan_port_report.tcl : scan port slack by chain domain, one corner
# ----------------------------------------------------------------------------

# Usage: ROOT=. BUILD=build/monal_dfe_iq_swap CORNER=SS|FF [MODE=shift] [OUT=dir]
#        openroad -no_init -no_splash -exit scripts/scan_port_report.tcl
# SCAN_PORTS_BROKEN=1 disconnects scan_in[7] from its first flop, which must
# fail.

proc fail {message} {
    puts "SCAN PORTS FAIL: $message"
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
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
source $root/flow/lib/platform.tcl
set build [expr {[info exists ::env(OUT)] ? $::env(OUT) : $database}]

set groups {
    scan_in_mod   input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
    scan_in_dsp   input  {scan_in[4] scan_in[5] scan_in[6]}
    scan_in_hclk  input  {scan_in[7]}
    scan_out_mod  output {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
    scan_out_dsp  output {scan_out[4] scan_out[5] scan_out[6]}
    scan_out_hclk output {scan_out[7]}
    test_occ_sel  input  {test_occ_sel}
}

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
read_db $database/6_final.odb
read_spef $database/6_final.spef
if {[info exists ::env(SCAN_PORTS_BROKEN)] && $::env(SCAN_PORTS_BROKEN) eq "1"} {
    set net [[[ord::get_db_block] findBTerm {scan_in[7]}] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            puts "SCAN_PORTS_BROKEN: disconnecting [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            $iterm disconnect
        }
    }
}
set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc

# ============================================================================
# Slack by group
# ============================================================================

# Worst slack, its port and its register, or empty without a checked path
proc worst {delay direction ports} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack > 1e20} {
            continue
        }
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

proc slack_text {found} {
    if {![llength $found]} {
        return none
    }
    return [format %.1f [lindex $found 0]]
}

set row "%-14s %-6s %-6s %5s %10s %10s  %s"
puts [format $row group mode corner ports setup_ps hold_ps "setup path / hold path"]
foreach {group direction patterns} $groups {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] != [llength $patterns]} {
        fail "$group: [llength $ports] of [llength $patterns] ports found"
    }
    set setup [worst max $direction $ports]
    set hold [worst min $direction $ports]
    if {![llength $setup]} {
        fail "no setup path for $group"
    }
    set paths [join [lmap found [list $setup $hold] {
        expr {[llength $found] ? "[lindex $found 1] -> [lindex $found 2]" : "-"}
    }] " / "]
    puts [format $row $group $mode $corner [llength $ports] [slack_text $setup] [slack_text $hold] $paths]
}

# ============================================================================
# scan_clk reference
# ============================================================================

lassign [::clock_arrival::measure scan_clk] name pins means
if {[dict size $means] != 1} {
    fail "no mean arrival of scan_clk"
}
puts [format "scan_clk mean arrival %s %s %.1f ps over %d register clock pins" $mode $corner \
    [sta::time_sta_ui [lindex [dict values $means] 0]] [dict size $pins]]
puts "SCAN PORTS PASS"
