# ----------------------------------------------------------------------------
# check_spares.tcl : spare cell groups against their plan
# ----------------------------------------------------------------------------

# Usage: ROOT=. ODB=build/monal_dfe/6_final.odb openroad -exit scripts/check_spares.tcl
# SPARES_PLAN names the plan that placement wrote (3_1_spares.rpt), which
# must equal the plan recomputed here. SPARES_USED names the list of spares
# that a change uses, one cell a line as INSTANCE ROLE [PIN ...], where ROLE
# is a lower-case word naming the cell's function in the change and the pins
# are the inputs that it keeps on its tie net.
# SPARES_BROKEN=missing|chain|untied|far|used_open breaks a copy in memory,
# for the runs that must fail. Exits 1 on a failure.

set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) \
    : [file dirname [file dirname [file normalize [info script]]]]}]
source $root/flow/monal_dfe/config.tcl
source $root/flow/lib/outline.tcl
source $root/flow/lib/spares.tcl

set register_cells {DFF* SDF* ASYNC_DFF* DHL* DLL*}
set pass_cells     {BUF* HB* INV* CKINV*}
set clock_names    {clk_mod clk_dsp hclk}

# Legalization after the tree moved spares up to 2.5 um out of their
# group's planned footprint, and the repairs after it move them again.
set place_tolerance 4.0

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_power {iterm} {
    return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc input_pins {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[is_power $iterm] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set iterm
    }]
}

proc output_pins {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[is_power $iterm] || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set iterm
    }]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc box_microns {box} {
    return [list [spare_microns [$box xMin]] [spare_microns [$box yMin]] \
        [spare_microns [$box xMax]] [spare_microns [$box yMax]]]
}

proc centre {inst} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Manhattan distance from a point to a box, zero inside
proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    return [expr {$dx + $dy}]
}

# ============================================================================
# Groups
# ============================================================================

# Roles of a group in plan order, each with its master
proc spare_roles {} {
    global spare_rows
    return [concat {*}$spare_rows]
}

# Bounding box of the cells a group has
proc group_box {group} {
    set block [ord::get_db_block]
    set boxes {}
    foreach {role master} [spare_roles] {
        set inst [$block findInst ${group}_$role]
        if {$inst ne "NULL"} {
            lappend boxes [box_microns [$inst getBBox]]
        }
    }
    if {![llength $boxes]} {
        return {}
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x0 $y0 $x1 $y1]
}

# ============================================================================
# Clock leaves
# ============================================================================

# Nets that drive register clock pins, found forward from a clock port
# through buffers, inverters, the clock muxes (AO22) and clock gates. Each is
# {net gated}. The OCC's own gate is open in functional mode and does not
# count as a gate. For clk_mod and clk_dsp a leaf must lie behind the OCC,
# because the OCC's own flops on the raw clock escape its capture control.
proc clock_leaves {clock} {
    global register_cells pass_cells
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set fast [expr {$clock ne "hclk"}]
    set queue [list [list [$bterm getNet] 0 0]]
    set seen [dict create]
    set leaves {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net occ gated
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[is_power $iterm] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [master_of $inst]
            if {[matches $master $register_cells]} {
                if {[pin_name $iterm] eq "CLK"} {
                    set leaf 1
                }
                continue
            }
            if {[string match ICG* $master]} {
                if {[pin_name $iterm] ne "CLK"} {
                    continue
                }
                set next [[$inst findITerm GCLK] getNet]
                if {$next ne "NULL"} {
                    if {[string match u_occ_* [$inst getName]]} {
                        lappend queue [list $next 1 $gated]
                    } else {
                        lappend queue [list $next $occ 1]
                    }
                }
                continue
            }
            if {[matches $master $pass_cells] || [string match AO22* $master]} {
                foreach output [output_pins $inst] {
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $occ $gated]
                    }
                }
            }
        }
        if {$leaf && (!$fast || $occ)} {
            lappend leaves [list $net $gated]
        }
    }
    return $leaves
}

# Pins {net x y} of every leaf net that is not gated, each at its cell's centre
proc ungated_points {leaves} {
    set points {}
    foreach leaf $leaves {
        lassign $leaf net gated
        if {$gated} {
            continue
        }
        foreach iterm [$net getITerms] {
            lappend points [list [$net getName] {*}[centre [$iterm getInst]]]
        }
    }
    return $points
}

# Nearest ungated leaf to a box: {net distance}
proc nearest_leaf {box points} {
    set best {}
    set distance 1e9
    foreach point $points {
        lassign $point net x y
        set d [box_distance $x $y $box]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    return [list $best $distance]
}

# ============================================================================
# Scan chains
# ============================================================================

# Scan flops {flop inst} and scan outputs {port name} that a net reaches
# through buffers and inverters
proc chain_loads {net} {
    global pass_cells
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [master_of $inst]] && [pin_name $iterm] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[matches [master_of $inst] $pass_cells]} {
            set next [[lindex [output_pins $inst] 0] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[chain_loads $next]
            }
        }
    }
    return $found
}

# Scan flop or scan input port that drives a net through buffers and
# inverters, or an empty string
proc chain_source {net} {
    global pass_cells
    foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDF* [master_of $inst]]} {
            return [$inst getName]
        }
        if {[matches [master_of $inst] $pass_cells]} {
            set previous [[lindex [input_pins $inst] 0] getNet]
            if {$previous ne "NULL"} {
                return [chain_source $previous]
            }
        }
    }
    return ""
}

# Procedures only, for spare_list.tcl
if {[info exists spare_procs_only]} {
    return
}

# ============================================================================
# Design and plan
# ============================================================================

read_db $::env(ODB)
outline_from_block
set block [ord::get_db_block]

set failures {}
proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 40} {
        puts "FAIL  $text"
    }
}

# The plan depends only on the floorplan (outline, SRAMs and blockages), which
# no stage after it changes, so it is recomputed on any later database.
set plan [spare_plan]
puts "plan: [llength $plan] groups"
if {[info exists ::env(SPARES_PLAN)] && $::env(SPARES_PLAN) ne ""} {
    if {![file readable $::env(SPARES_PLAN)]} {
        fail "no plan file $::env(SPARES_PLAN)"
    } else {
        set handle [open $::env(SPARES_PLAN)]
        set written [lmap line [split [string trim [read $handle]] \n] {
            lassign $line group x y
            list $group [format %.3f $x] [format %.3f $y]
        }]
        close $handle
        if {$written ne $plan} {
            fail "the recomputed plan differs from $::env(SPARES_PLAN)"
        } else {
            puts "plan: equal to $::env(SPARES_PLAN)"
        }
    }
}

# ============================================================================
# Used spares
# ============================================================================

# name -> input pins that stay tied, and name -> role
set used [dict create]
set used_roles [dict create]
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
            if {![regexp {^[a-z][a-z0-9_]*$} $role]} {
                fail "used spare list: '$line' has no role word after the cell name"
            } elseif {[dict exists $used $name]} {
                fail "used spare list: $name is listed twice"
            } else {
                dict set used $name [lrange $line 2 end]
                dict set used_roles $name $role
            }
        }
        close $handle
        puts "used spares: [dict size $used] from $::env(SPARES_USED)"
        dict for {name role} $used_roles {
            puts [format "  %-20s %-18s tied: %s" $name $role [dict get $used $name]]
        }
    }
}

# ============================================================================
# Broken copies
# ============================================================================

set broken [expr {[info exists ::env(SPARES_BROKEN)] ? $::env(SPARES_BROKEN) : ""}]

# The copies that break an unused spare take the first group with none used
set first_group {}
foreach entry $plan {
    if {![llength [dict keys $used [lindex $entry 0]_*]]} {
        set first_group [lindex $entry 0]
        break
    }
}
set registers [lmap inst [$block getInsts] {
    if {![matches [master_of $inst] $register_cells] || [string match spare_* [$inst getName]]} continue
    set inst
}]

# Edits that dont_touch would refuse, with the flags set again after them
proc edit_dont_touch {objects body} {
    foreach object $objects {
        $object setDoNotTouch 0
    }
    uplevel 1 $body
    foreach object $objects {
        $object setDoNotTouch 1
    }
}

set first_tie [$block findNet ${first_group}_tie_net]
switch -- $broken {
    "" {
    }
    missing {
        set inst [$block findInst ${first_group}_nor1]
        $inst setDoNotTouch 0
        edit_dont_touch $first_tie {
            odb::dbInst_destroy $inst
        }
        puts "broken: ${first_group}_nor1 removed"
    }
    chain {
        # The spare flop nearest chain 4's first flop takes that flop's QN
        # net, and the next flop takes its SI from the spare
        set head [lindex [chain_loads [[$block findBTerm "scan_in\[4\]"] getNet]] 0 1]
        set next [lindex [chain_loads [[$head findITerm QN] getNet]] 0 1]
        lassign [centre $head] hx hy
        set spare {}
        set nearest 1e9
        foreach entry $plan {
            set inst [$block findInst [lindex $entry 0]_ff0]
            if {[dict exists $used [$inst getName]]} {
                continue
            }
            lassign [centre $inst] x y
            if {abs($x - $hx) + abs($y - $hy) < $nearest} {
                set nearest [expr {abs($x - $hx) + abs($y - $hy)}]
                set spare $inst
            }
        }
        set spare_net [odb::dbNet_create $block spare_chain_net]
        edit_dont_touch [[$spare findITerm SI] getNet] {
            [$spare findITerm SI] disconnect
        }
        [$spare findITerm SI] connect [[$head findITerm QN] getNet]
        [$spare findITerm QN] connect $spare_net
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $spare_net
        puts "broken: [$spare getName] stitched into chain 4 between [$head getName] and [$next getName]"
    }
    untied {
        set inst [$block findInst ${first_group}_nand0]
        edit_dont_touch [list $inst $first_tie] {
            [$inst findITerm B] disconnect
        }
        puts "broken: ${first_group}_nand0/B disconnected"
    }
    far {
        # A register moved to the point nearest 25 um from every group
        set boxes [lmap entry $plan {group_box [lindex $entry 0]}]
        set target {}
        set best 1e9
        for {set y 0.5} {$y < $die_height} {set y [expr {$y + 1.0}]} {
            for {set x 0.5} {$x < $die_width} {set x [expr {$x + 1.0}]} {
                set d [tcl::mathfunc::min {*}[lmap box $boxes {box_distance $x $y $box}]]
                if {$d >= 25.0 && $d < $best} {
                    set best $d
                    set target [list $x $y]
                }
            }
        }
        set inst [lindex $registers 0]
        lassign [centre $inst] cx cy
        lassign [$inst getLocation] lx ly
        lassign $target tx ty
        $inst setLocation [expr {$lx + [spare_dbu [expr {$tx - $cx}]]}] \
            [expr {$ly + [spare_dbu [expr {$ty - $cy}]]}]
        puts [format "broken: %s moved to %.1f %.1f um, %.1f um from every group" \
            [$inst getName] $tx $ty $best]
    }
    used_open {
        # With a list, the first listed gate loses its loads, or the first
        # listed flop when no gate is used. Without one, a spare buffer
        # takes a functional net and drives nothing.
        set victim {}
        foreach kind {gate flop} {
            dict for {name pins} $used {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [string match *_[lindex $spare_tie 0] $name]} {
                    continue
                }
                if {[string match SDF* [master_of $inst]] == ($kind eq "flop")} {
                    set victim $inst
                    break
                }
            }
            if {$victim ne ""} {
                break
            }
        }
        if {$victim ne ""} {
            $victim setDoNotTouch 0
            foreach output [output_pins $victim] {
                if {[$output getNet] ne "NULL"} {
                    [$output getNet] setDoNotTouch 0
                    $output disconnect
                }
            }
            puts "broken: used spare [$victim getName] ([dict get $used_roles [$victim getName]]), output open"
        } else {
            set spare [$block findInst ${first_group}_buf0]
            set source {}
            foreach inst $registers {
                set output [lindex [output_pins $inst] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    set source [$output getNet]
                    break
                }
            }
            edit_dont_touch [list $spare $first_tie] {
                [$spare findITerm A] disconnect
                [$spare findITerm A] connect $source
            }
            dict set used [$spare getName] {}
            puts "broken: [$spare getName] used from [$source getName], output open"
        }
    }
    default {
        fail "SPARES_BROKEN=$broken is not a known mode"
    }
}

# ============================================================================
# Completeness and place
# ============================================================================

# Every cell of a group stays within place_tolerance of the group's planned
# footprint, and every one but the flops is dont_touch. Supply pins are
# checked here too, because global_connect skips dont_touch cells.
set spare_cells [dict create]
set worst_move {0.0 {}}
foreach entry $plan {
    lassign $entry group x y
    set fx0 [expr {$x - $spare_half_width}]
    set fx1 [expr {$x + $spare_half_width}]
    set fy0 [expr {$y - $spare_half_height}]
    set fy1 [expr {$y + $spare_half_height}]
    foreach {role master} [spare_roles] {
        set name ${group}_$role
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "$group: $name is missing"
            continue
        }
        dict set spare_cells $name $group
        if {[master_of $inst] ne $master} {
            fail "$group: $name is [master_of $inst], not $master"
        }
        if {![string match SDF* $master] && ![dict exists $used $name] && ![$inst isDoNotTouch]} {
            fail "$group: $name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
                fail "$group: $name/[pin_name $iterm] is not on a $type net"
            }
        }
        if {![$inst isPlaced]} {
            fail "$group: $name is not placed"
            continue
        }
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set move [expr {max($fx0 - $x0, 0.0, $x1 - $fx1) + max($fy0 - $y0, 0.0, $y1 - $fy1)}]
        if {$move > [lindex $worst_move 0]} {
            set worst_move [list $move $name]
        }
        if {$move > $place_tolerance} {
            fail [format "%s: %s lies %.2f um outside the planned footprint at %.3f %.3f" \
                $group $name $move $x $y]
        }
    }
    set tie_net [$block findNet ${group}_tie_net]
    if {$tie_net eq "NULL"} {
        fail "$group: ${group}_tie_net is missing"
    } elseif {![$tie_net isDoNotTouch]} {
        fail "$group: ${group}_tie_net is not dont_touch"
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $spare_cells [$inst getName]]} {
        fail "[$inst getName] is not in the plan"
    }
}
dict for {name pins} $used {
    if {![dict exists $spare_cells $name]} {
        fail "used spare $name is not a spare cell"
    }
}

# ============================================================================
# Ties and outputs
# ============================================================================

proc loaded {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]}]
}

dict for {name group} $spare_cells {
    set inst [$block findInst $name]
    set tie_net [$block findNet ${group}_tie_net]
    set tie_name [expr {$tie_net eq "NULL" ? "" : [$tie_net getName]}]
    set net_of [dict create]
    foreach iterm [concat [input_pins $inst] [output_pins $inst]] {
        set net [$iterm getNet]
        dict set net_of [pin_name $iterm] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }

    if {$name eq "${group}_[lindex $spare_tie 0]"} {
        foreach iterm [output_pins $inst] {
            if {[dict get $net_of [pin_name $iterm]] ne $tie_name} {
                fail "$name/[pin_name $iterm] does not drive $tie_name"
            }
        }
        if {$tie_net ne "NULL" && ![dict exists $used $name]} {
            foreach iterm [$tie_net getITerms] {
                set load [[$iterm getInst] getName]
                if {![dict exists $spare_cells $load] || [dict get $spare_cells $load] ne $group} {
                    fail "$tie_name reaches $load/[pin_name $iterm] outside its group"
                }
            }
            if {[llength [$tie_net getBTerms]]} {
                fail "$tie_name reaches a port"
            }
        }
        continue
    }

    if {[dict exists $used $name]} {
        set kept [dict get $used $name]
        foreach pin $kept {
            if {![dict exists $net_of $pin]} {
                fail "used spare $name has no input $pin"
            } elseif {[dict get $net_of $pin] ne $tie_name} {
                fail "used spare $name: $pin is listed as tied but is not on $tie_name"
            }
        }
        foreach iterm [input_pins $inst] {
            set pin [pin_name $iterm]
            if {$pin ni $kept && [dict get $net_of $pin] eq $tie_name} {
                fail "used spare $name: $pin is tied but not listed"
            } elseif {$pin ni $kept && [dict get $net_of $pin] eq ""} {
                fail "used spare $name: $pin is open"
            }
        }
        if {[string match SDF* [master_of $inst]]} {
            foreach pin {CLK SE SI} {
                if {$pin in $kept} {
                    fail "used spare flop $name keeps $pin tied, so it is not a clocked scan flop"
                }
            }
        }
        foreach iterm [output_pins $inst] {
            if {![loaded $iterm]} {
                fail "used spare $name: output [pin_name $iterm] is open"
            }
        }
        continue
    }

    foreach iterm [input_pins $inst] {
        set net [dict get $net_of [pin_name $iterm]]
        if {$net eq ""} {
            fail "$name/[pin_name $iterm] is open, not on $tie_name"
        } elseif {$net ne $tie_name} {
            fail "$name/[pin_name $iterm] is on $net, not $tie_name"
        }
    }
    foreach iterm [output_pins $inst] {
        if {[loaded $iterm]} {
            fail "$name/[pin_name $iterm] drives [[$iterm getNet] getName]"
        }
    }
}

# ============================================================================
# Chains and clock trees
# ============================================================================

set leaves [dict create]
set leaf_nets [dict create]
foreach clock $clock_names {
    dict set leaves $clock [clock_leaves $clock]
    foreach leaf [dict get $leaves $clock] {
        dict set leaf_nets [[lindex $leaf 0] getName] $clock
    }
}

dict for {name group} $spare_cells {
    set inst [$block findInst $name]
    if {![string match SDF* [master_of $inst]]} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    set clock_net [[$inst findITerm CLK] getNet]

    # A used flop is a functional one: clocked from a leaf and on a chain,
    # whose domain and scan enable check_chains.tcl checks
    if {[dict exists $used $name]} {
        set source [expr {$si_net eq "NULL" ? "" : [chain_source $si_net]}]
        set loads [expr {$qn_net eq "NULL" ? {} : [chain_loads $qn_net]}]
        set clock_name [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
        if {$source eq ""} {
            fail "used spare flop $name/SI does not come from a chain"
        }
        if {![llength $loads]} {
            fail "used spare flop $name/QN drives no chain"
        }
        if {![dict exists $leaf_nets $clock_name]} {
            fail "used spare flop $name/CLK is on no clock leaf net"
        } else {
            puts "used spare flop $name: CLK on $clock_name ([dict get $leaf_nets $clock_name]),\
                SI from $source"
        }
        continue
    }

    if {$si_net ne "NULL" && [set source [chain_source $si_net]] ne ""} {
        fail "$name/SI comes from the chain at $source"
    }
    if {$qn_net ne "NULL"} {
        foreach load [chain_loads $qn_net] {
            lassign $load kind target
            fail "$name/QN drives the chain at [expr {$kind eq "flop" ? [$target getName] : $target}]"
        }
    }
    if {$clock_net ne "NULL" && [dict exists $leaf_nets [$clock_net getName]]} {
        fail "$name/CLK is on [$clock_net getName], a leaf of [dict get $leaf_nets [$clock_net getName]]"
    }
}

# ============================================================================
# Register reach
# ============================================================================

set boxes [dict create]
foreach entry $plan {
    set box [group_box [lindex $entry 0]]
    if {[llength $box]} {
        dict set boxes [lindex $entry 0] $box
    }
}

set served [dict create]
set worst {0.0 {} {}}
set far 0
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest 1e9
    set nearest_group {}
    dict for {group box} $boxes {
        set d [box_distance $x $y $box]
        if {$d < $nearest} {
            set nearest $d
            set nearest_group $group
        }
    }
    if {$nearest_group eq ""} {
        continue
    }
    if {![dict exists $served $nearest_group] || $nearest > [dict get $served $nearest_group]} {
        dict set served $nearest_group $nearest
    }
    if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest [$inst getName] $nearest_group]
    }
    if {$nearest > $spare_reach} {
        incr far
        fail [format "%s is %.1f um from the nearest group (%s), over %.1f um" \
            [$inst getName] $nearest $nearest_group $spare_reach]
    }
}
if {![llength $registers]} {
    fail "no registers found"
}

# ============================================================================
# Nearest ungated leaves
# ============================================================================

set points [dict create]
foreach clock $clock_names {
    dict set points $clock [ungated_points [dict get $leaves $clock]]
    set gated 0
    foreach leaf [dict get $leaves $clock] {
        incr gated [lindex $leaf 1]
    }
    puts [format "%-8s %4d leaf nets, %d gated" $clock [llength [dict get $leaves $clock]] $gated]
    if {![llength [dict get $points $clock]]} {
        fail "$clock has no ungated leaf net"
    }
}

set header [format "%-10s %8s %8s %5s %8s" group x y cells register]
foreach clock $clock_names {
    append header [format "  %-30s %6s" "$clock leaf" um]
}
puts ""
puts $header
set leaf_worst [dict create]
foreach entry $plan {
    lassign $entry group x y
    if {![dict exists $boxes $group]} {
        continue
    }
    set box [dict get $boxes $group]
    set count 0
    dict for {name owner} $spare_cells {
        incr count [expr {$owner eq $group}]
    }
    set reach [expr {[dict exists $served $group] ? [format %.1f [dict get $served $group]] : "-"}]
    set line [format "%-10s %8.3f %8.3f %5d %8s" $group $x $y $count $reach]
    foreach clock $clock_names {
        lassign [nearest_leaf $box [dict get $points $clock]] net distance
        append line [format "  %-30s %6.1f" $net $distance]
        if {![dict exists $leaf_worst $clock] || $distance > [lindex [dict get $leaf_worst $clock] 0]} {
            dict set leaf_worst $clock [list $distance $group]
        }
    }
    puts $line
}
puts ""

# ============================================================================
# Verdict
# ============================================================================

puts [format "groups %d, cells %d, used %d, registers %d" \
    [llength $plan] [dict size $spare_cells] [dict size $used] [llength $registers]]
puts [format "worst cell outside its footprint %.2f um (%s), limit %.1f um" {*}$worst_move $place_tolerance]
puts [format "worst register %.1f um (%s, %s), limit %.1f um, %d beyond" \
    {*}$worst $spare_reach $far]
dict for {clock figure} $leaf_worst {
    puts [format "%-8s worst nearest ungated leaf %.1f um (%s)" $clock {*}$figure]
}
if {[llength $failures] > 40} {
    puts "[expr {[llength $failures] - 40}] more failures not listed"
}
if {[llength $failures]} {
    puts "check_spares: FAIL ([llength $failures] failures)"
    exit 1
}
puts "check_spares: PASS"
exit 0
