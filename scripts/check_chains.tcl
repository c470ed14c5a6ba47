# ----------------------------------------------------------------------------
# check_chains.tcl : scan chain trace and domain check
# ----------------------------------------------------------------------------

# Run as openroad -no_init -no_splash -exit scripts/check_chains.tcl with ODB
# naming a database, or NETLIST naming a flat netlist. Exits 1 on a failure.
# CHAINS_BROKEN=tail checks the chain ends as if each chain ended at its
# first flop, CHAINS_BROKEN=offchain takes a functional flop out of chain 2,
# CHAINS_BROKEN=spare stitches an unused spare flop into chain 4 and
# CHAINS_BROKEN=used_off takes the first used spare flop off its chain, each
# on a copy in memory, and each must fail. SPARES_USED names the list of
# spares that a change uses (INSTANCE ROLE [PIN ...] a line), whose flops
# are checked as functional scan flops.

set chain_domains {
    0 clk_mod 1 clk_mod 2 clk_mod 3 clk_mod
    4 clk_dsp 5 clk_dsp 6 clk_dsp
    7 hclk
}
set clock_ports   {clk_mod clk_dsp hclk}
set enable_port   scan_en
set unscanned     {*sync_stage* *reset_pipe*}
set stop_cells    {DFF* SDF* DHL* DLL* fakeram*}
set spare_flops   {spare_g*_ff*}
set pass_cells    {BUF* INV* HB*}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram7_64x28.lef
    read_verilog $::env(NETLIST)
    link_design monal_dfe
}
set block [ord::get_db_block]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ============================================================================
# Used spares
# ============================================================================

# Spare flops of the list, name -> role
set used_flops [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file readable $::env(SPARES_USED)]} {
        fail "no used spare list $::env(SPARES_USED)"
    } else {
        set handle [open $::env(SPARES_USED)]
        foreach line [split [read $handle] \n] {
            set line [string trim [regsub {#.*} $line {}]]
            if {$line eq ""} {
                continue
            }
            lassign $line name role
            set inst [$block findInst $name]
            if {![regexp {^[a-z][a-z0-9_]*$} $role]} {
                fail "used spare list: '$line' has no role word after the cell name"
            } elseif {$inst eq "NULL"} {
                fail "used spare $name is not in the design"
            } elseif {[string match SDF* [[$inst getMaster] getName]]} {
                dict set used_flops $name $role
            }
        }
        close $handle
        puts "used spare flops: [dict size $used_flops] from $::env(SPARES_USED)"
    }
}

# ============================================================================
# Clock domain of a flop
# ============================================================================

# Input ports behind a net, through combinational cells and clock gate clock pins
proc sources {net} {
    global source_cache stop_cells
    if {$net eq "NULL"} {
        return {}
    }
    set key [$net getName]
    if {[info exists source_cache($key)]} {
        return $source_cache($key)
    }
    set source_cache($key) {}
    set found [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] || [matches [master_of $iterm] $stop_cells]} {
            continue
        }
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} {
                continue
            }
            if {[string match ICG* [master_of $input]] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend found {*}[sources [$input getNet]]
        }
    }
    set source_cache($key) [lsort -unique $found]
    return $source_cache($key)
}

proc domain_of {inst} {
    global clock_ports
    set reached [sources [[$inst findITerm CLK] getNet]]
    set domains [lmap port $reached {
        if {$port ni $clock_ports} continue
        set port
    }]
    return [list [join $domains ,] [expr {"scan_clk" in $reached}]]
}

# ============================================================================
# Chain walk
# ============================================================================

# Scan inputs and scan outputs on a net, through buffers and inverters
proc chain_loads {net} {
    global pass_cells
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [master_of $iterm]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop [$iterm getInst]]
        } elseif {[matches $master $pass_cells]} {
            set next [[[$iterm getInst] getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[chain_loads $next]
            }
        }
    }
    return $found
}

# ============================================================================
# Broken copies
# ============================================================================

set broken [expr {[info exists ::env(CHAINS_BROKEN)] ? $::env(CHAINS_BROKEN) : ""}]

# First scan flop on a chain net
proc next_flop {net} {
    foreach load [chain_loads $net] {
        if {[lindex $load 0] eq "flop"} {
            return [lindex $load 1]
        }
    }
    error "no scan flop after [$net getName]"
}

switch -- $broken {
    "" - tail {
    }
    offchain {
        # The flop ten places down chain 2 is bypassed, its SI left open
        set flop [next_flop [[$block findBTerm "scan_in\[2\]"] getNet]]
        for {set step 0} {$step < 10} {incr step} {
            set flop [next_flop [[$flop findITerm QN] getNet]]
        }
        set after [next_flop [[$flop findITerm QN] getNet]]
        set net [[$flop findITerm SI] getNet]
        [$flop findITerm SI] disconnect
        [$after findITerm SI] disconnect
        [$after findITerm SI] connect $net
        puts "broken: [$flop getName] taken out of chain 2"
    }
    spare {
        # The first unused spare flop goes between chain 4's first two flops
        set head [next_flop [[$block findBTerm "scan_in\[4\]"] getNet]]
        set after [next_flop [[$head findITerm QN] getNet]]
        set spare {}
        foreach inst [$block getInsts] {
            if {[matches [$inst getName] $spare_flops] && ![dict exists $used_flops [$inst getName]]} {
                set spare $inst
                break
            }
        }
        if {$spare eq ""} {
            error "no spare flop to stitch"
        }
        # The tie net is dont_touch, which refuses the disconnect
        set spare_net [odb::dbNet_create $block spare_chain_net]
        [[$spare findITerm SI] getNet] setDoNotTouch 0
        [$spare findITerm SI] disconnect
        [$spare findITerm SI] connect [[$head findITerm QN] getNet]
        [$spare findITerm QN] connect $spare_net
        [$after findITerm SI] disconnect
        [$after findITerm SI] connect $spare_net
        puts "broken: [$spare getName] stitched into chain 4 after [$head getName]"
    }
    used_off {
        # The first used spare flop goes back to its tie net, and the flop
        # after it takes its SI net
        if {![dict size $used_flops]} {
            error "CHAINS_BROKEN=used_off needs a used spare flop in SPARES_USED"
        }
        set flop [$block findInst [lindex [dict keys $used_flops] 0]]
        set after [next_flop [[$flop findITerm QN] getNet]]
        set net [[$flop findITerm SI] getNet]
        set tie [$block findNet [regsub {_ff[0-9]+$} [$flop getName] _tie_net]]
        $tie setDoNotTouch 0
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $tie
        [$flop findITerm QN] disconnect
        [$after findITerm SI] disconnect
        [$after findITerm SI] connect $net
        puts "broken: [$flop getName] taken off its chain, [$after getName] takes its SI net"
    }
    default {
        error "CHAINS_BROKEN=$broken is not a known mode"
    }
}

set enable_sources {}
set lengths [dict create]
set chained [dict create]
set members [dict create]

dict for {chain expected} $chain_domains {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail "scan_out\[$chain\]"
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$head getNet]
    set length 0
    set ended 0
    set foreign 0
    while {1} {
        set loads [chain_loads $net]
        set flops [lmap load $loads {
            if {[lindex $load 0] ne "flop"} continue
            lindex $load 1
        }]
        set ports [lmap load $loads {
            if {[lindex $load 0] ne "port"} continue
            lindex $load 1
        }]
        if {[llength $ports] + [llength $flops] != 1} {
            fail "chain $chain: after $length flops the chain net [$net getName] reaches [llength $flops] scan inputs and ports {$ports}"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0] ne $tail} {
                fail "chain $chain: ends on [lindex $ports 0] after $length flops"
            }
            set ended 1
            break
        }

        set inst [lindex $flops 0]
        set name [$inst getName]
        if {[dict exists $chained $name]} {
            fail "chain $chain: $name is already in chain [dict get $chained $name]"
            break
        }
        dict set chained $name $chain
        dict lappend members $chain $inst
        incr length
        if {[dict exists $used_flops $name]} {
            set enables [sources [[$inst findITerm SE] getNet]]
            if {$enables ne $enable_port} {
                fail "chain $chain: used spare flop $name has SE from {$enables}, not $enable_port"
            }
            puts "chain $chain: used spare flop $name ([dict get $used_flops $name]) at place $length"
        } elseif {[matches $name $spare_flops]} {
            fail "chain $chain: $name is a spare flop that is not listed as used"
        }

        lassign [domain_of $inst] domain shiftable
        if {$domain ne $expected} {
            incr foreign
            if {$foreign <= 3} {
                fail "chain $chain: $name is on '$domain', not $expected"
            }
        }
        if {!$shiftable} {
            fail "chain $chain: scan_clk does not reach $name"
        }
        if {[matches $name $unscanned]} {
            fail "chain $chain: $name is a synchronizer or reset stage"
        }
        lappend enable_sources {*}[sources [[$inst findITerm SE] getNet]]

        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: $name drives nothing"
            break
        }
    }
    if {$foreign > 3} {
        fail "chain $chain: [expr {$foreign - 3}] more flops are not on $expected"
    }
    dict set lengths $chain $length
    if {$ended} {
        puts [format "chain %d  %-8s %6d flops" $chain $expected $length]
    }
}

# ============================================================================
# Chain ends
# ============================================================================

# Each chain ends at its flop nearest the scan_out port, so that the tail net
# is short. Legalization after stitching moves flops a little, so the tail
# may lie up to tail_slack um farther than the nearest flop. Needs placement:
# with a netlist alone the ends are not checked, and the log says so.
# CHAINS_BROKEN=tail judges each chain as if it ended at its first flop, for
# the run that must fail.
set tail_slack 5.0
set broken_tail [expr {$broken eq "tail"}]
if {[info exists ::env(ODB)]} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    dict for {chain insts} $members {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            fail "chain $chain: scan_out\[$chain\] has no placed pin"
            continue
        }
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [lmap inst $insts {
            lassign [$inst getLocation] x y
            expr {(abs($x - $px) + abs($y - $py)) / $dbu}
        }]
        set tail [expr {$broken_tail ? [lindex $distances 0] : [lindex $distances end]}]
        set nearest [tcl::mathfunc::min {*}$distances]
        puts [format "chain %d  tail %.1f um from scan_out\[%d\], nearest flop %.1f um" \
            $chain $tail $chain $nearest]
        if {$tail > $nearest + $tail_slack} {
            fail [format "chain %d: ends %.1f um from its port, %.1f um farther than its nearest flop" \
                $chain $tail [expr {$tail - $nearest}]]
        }
    }
} else {
    puts "chain ends not checked: a netlist has no placement"
}

# ============================================================================
# Coverage
# ============================================================================

# Unused spare flops stay off the chains, and check_spares.tcl covers them.
set spares 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] || [dict exists $chained $name]} {
        continue
    }
    if {[dict exists $used_flops $name]} {
        fail "used spare flop $name ([dict get $used_flops $name]) is in no chain"
    } elseif {[matches $name $spare_flops]} {
        incr spares
    } else {
        fail "$name is a scan flop in no chain"
    }
}
puts "spare flops off the chains: $spares"
foreach port [lsort -unique $enable_sources] {
    if {$port ne $enable_port} {
        fail "an SE pin is driven from $port, not $enable_port"
    }
}

foreach domain [lsort -unique [dict values $chain_domains]] {
    set sizes {}
    dict for {chain expected} $chain_domains {
        if {$expected eq $domain} {
            lappend sizes [dict get $lengths $chain]
        }
    }
    puts [format "%-8s chains %s, spread %d flops" $domain [join $sizes /] \
        [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]]
}

if {[llength $failures]} {
    puts "check_chains: FAIL ([llength $failures] failures)"
    exit 1
}
puts "check_chains: PASS"
exit 0
