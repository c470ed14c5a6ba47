# ----------------------------------------------------------------------------
# edit.tcl : BUS_ERROR netlist edit on release 2.0's spares
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/eco/bus_error/wires.tcl

set base    $::env(BASE)
set reports $build/reports
set used_list $root/eco/bus_error/used_spares.txt

read_db $base/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Base objects
# ============================================================================

# Names are release 2.0's own. Every net that the edit reads is checked
# against the cell that drives it, so that another netlist stops the edit
# instead of changing it.
proc base_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no instance $name in the base database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "edit: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "edit: net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc base_net {name driver_master {driver_pin Y}} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "edit: no net $name in the base database"
    }
    set driver [driver_of $net]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match $driver_master $master] || [[$driver getMTerm] getName] ne $driver_pin} {
        error "edit: net $name is driven by $master/[[$driver getMTerm] getName], not $driver_master/$driver_pin"
    }
    return $net
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [microns [expr {abs($xa - $xb) + abs($ya - $yb)}]]
}

# Slave registers
set state_flops {}
foreach bit {0 1 2} {
    lappend state_flops [base_inst [escaped "u_regs.state\[$bit\]\$_SDFF_PN0_"]]
}
set read_flop  [base_inst [escaped {u_regs.ahb_hrdata[2]$_DFFE_PP_}]]
set resp_flop  [base_inst {u_regs.ahb_hresp$_SDFF_PN0_}]
set write_flop [base_inst {u_regs.write$_DFFE_PP_}]

# Terms of the set, the clear and the read
set first       [base_net u_regs._545_ AND3x*_ASAP7_75t_*]
set size_ok     [base_net u_regs._703_ INVx*_ASAP7_75t_*]
set write_n     [pin_net $write_flop QN]
set status_n    [base_net u_regs._484_ OR3x*_ASAP7_75t_*]
set hresetn     [base_net u_regs._582_ BUFx*_ASAP7_75t_*]
set hresp_next  [pin_net $resp_flop D]
set hold_n      [base_net u_regs._789_ NAND2x*_ASAP7_75t_*]
set read_d      [pin_net $read_flop D]

if {[$hresp_next getName] ne "u_regs._407_" || [$read_d getName] ne "u_regs._388_"} {
    error "edit: ahb_hresp or ahb_hrdata\[2\] has another D net than release 2.0's"
}
base_net u_regs._407_ OA21x*_ASAP7_75t_*
base_net u_regs._388_ AO21x*_ASAP7_75t_*

# hwdata[2] reaches the slave through its input buffer and hold buffers.
# The branch is taken from the last buffer's net, which feeds write_data[2].
set hwdata [[$block findBTerm {ahb_hwdata[2]}] getNet]
set hwdata_path [list [$hwdata getName]]
while {1} {
    set loads {}
    foreach iterm [$hwdata getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set load_inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUFx* [[$load_inst getMaster] getName]]} {
        break
    }
    set hwdata [pin_net $load_inst Y]
    lappend hwdata_path [$hwdata getName]
}
foreach iterm [$hwdata getITerms] {
    if {[$iterm isInputSignal] && ![string match u_regs.* [[$iterm getInst] getName]]} {
        error "edit: [$hwdata getName] feeds [[$iterm getInst] getName] outside the slave"
    }
}
if {[llength $hwdata_path] < 2} {
    error "edit: ahb_hwdata\[2\] has no input buffer"
}
puts "edit: ahb_hwdata\[2\] reaches the slave as [join $hwdata_path { -> }]"

# ============================================================================
# Spare group
# ============================================================================

# The group nearest the slave's state, response and read-data registers,
# and its hclk leaf net from the spare list
set anchor_flops [concat $state_flops [list $read_flop $resp_flop]]
set sum_x 0
set sum_y 0
foreach inst $anchor_flops {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $anchor_flops]}]
set centre_y [expr {$sum_y / [llength $anchor_flops]}]

set spare_list $base/views/monal_dfe_spares.txt
if {![file readable $spare_list]} {
    error "edit: no spare list $spare_list"
}
set group_leaf [dict create]
set group_point [dict create]
set handle [open $spare_list]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "group"} {
        set current [lindex $line 1]
        dict set group_point $current [list [lindex $line 2] [lindex $line 3]]
    } elseif {[lindex $line 0] eq "leaf" && [lindex $line 1] eq "hclk"} {
        dict set group_leaf $current [lindex $line 2]
    }
}
close $handle

set group ""
set best 1e30
dict for {name point} $group_point {
    lassign $point x y
    set reach [expr {abs($x - [microns $centre_x]) + abs($y - [microns $centre_y])}]
    if {$reach < $best} {
        set best $reach
        set group $name
    }
}
puts [format "edit: group %s, %.1f um from the slave's registers, hclk leaf %s" \
    $group $best [dict get $group_leaf $group]]

set tie_net [$block findNet ${group}_tie_net]
if {$tie_net eq "NULL"} {
    error "edit: no tie net ${group}_tie_net"
}
set clock_leaf [$block findNet [dict get $group_leaf $group]]
if {$clock_leaf eq "NULL" || [$clock_leaf getSigType] ne "CLOCK"} {
    error "edit: hclk leaf [dict get $group_leaf $group] is not a clock net"
}

proc spare {role} {
    set inst [base_inst ${::group}_$role]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $::tie_net} {
            error "edit: [$inst getName]/[[$iterm getMTerm] getName] is not on its tie net"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "edit: [$inst getName]/[[$iterm getMTerm] getName] is not open"
        }
    }
    return $inst
}

# ============================================================================
# Scan chain link
# ============================================================================

# The flag goes between two hclk flops of the slave that are linked on the
# chain, the pair nearest the spare flop. The link net is rerouted, so it
# must lie on M1 to M3 only.
proc low_layers_only {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni {M1 M2 M3}} {
            return 0
        }
    }
    return 1
}

set flag_flop [spare ff0]
set link_net  ""
set best 1e30
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || [[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
        continue
    }
    if {[pin_net $inst CLK] ne $clock_leaf} {
        continue
    }
    set net [pin_net $inst SI]
    set driver [driver_of $net]
    set from [$driver getInst]
    if {[[$driver getMTerm] getName] ne "QN" || ![string match u_regs.* [$from getName]]} {
        continue
    }
    set reach [expr {[distance $inst $flag_flop] + [distance $from $flag_flop]}]
    if {$reach < $best && [low_layers_only $net]} {
        set best $reach
        set link_net $net
        set link_from $from
        set link_to $inst
    }
}
if {$link_net eq ""} {
    error "edit: no chain link on the hclk leaf near [$flag_flop getName]"
}
set scan_enable [pin_net $link_to SE]
puts [format "edit: chain link %s -> %s on %s, %.1f um, scan enable %s" \
    [$link_from getName] [$link_to getName] [$link_net getName] $best [$scan_enable getName]]

# ============================================================================
# Edit
# ============================================================================

set pins_before [dict create]
proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc remember {net} {
    if {![dict exists $::pins_before [$net getName]]} {
        dict set ::pins_before [$net getName] [pins_of $net]
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "edit: net $name exists already"
    }
    dict set ::pins_before $name {}
    return $net
}

# Spares, their tie nets and the clock nets are dont_touch, which odb also
# applies to their connections, so each is released while a pin moves and
# held again after.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edit: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        remember $old
        $iterm disconnect
    }
    remember $net
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Pins not named stay on the tie net only where listed as kept tied
set used {}
proc use {role function pins {tied {}}} {
    set inst [spare $role]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] eq $::tie_net && $pin ni $tied} {
            error "edit: [$inst getName]/$pin is left tied but not listed"
        }
    }
    lappend ::used [list [$inst getName] $function {*}$tied]
    return $inst
}

# New nets of the flag, its clear and its read
set first_ok_n     [new_net u_regs.bus_error_first_ok_n]
set first_ok_write [new_net u_regs.bus_error_first_ok_write]
set clear_data_n   [new_net u_regs.bus_error_clear_data_n]
set keep_n         [new_net u_regs.bus_error_keep_n]
set keep_flag      [new_net u_regs.bus_error_keep]
set flag_next      [new_net u_regs.bus_error_next]
set flag_n         [new_net u_regs.bus_error_n]
set flag           [new_net u_regs.bus_error]
set status         [new_net u_regs.bus_error_status_select]
set load           [new_net u_regs.bus_error_read_load]
set read_status    [new_net u_regs.bus_error_read_select]
set read_d_flag    [new_net u_regs.ahb_hrdata_2_d]

# Clear: the FIRST cycle of an accepted word write to STATUS with hwdata[2]
# set. The keep term is that clear's complement with hresetn high.
use nand0 clear_first_ok   [list A $first B $size_ok Y $first_ok_n]
use nor0  clear_write      [list A $first_ok_n B $write_n Y $first_ok_write]
use nand1 clear_data       [list A $first_ok_write B $hwdata Y $clear_data_n]
use oai0  keep_reset       [list A1 $clear_data_n A2 $status_n B $hresetn Y $keep_n]

# Next state: ahb_hresp's D term sets, and the flag holds while kept. The
# AO22 is an OR with each input on both pins of its pair.
use nor1  keep_flag        [list A $flag_n B $keep_n Y $keep_flag]
use ao0   flag_next        [list A1 $hresp_next A2 $hresp_next B1 $keep_flag B2 $keep_flag Y $flag_next]
use ff0   bus_error        [list CLK $clock_leaf D $flag_next SE $scan_enable SI $link_net QN $flag_n]
connect $link_to SI $flag_n

# Read: ahb_hrdata[2] takes the flag on the read load of STATUS. The load
# condition is low on hold_n, the NAND of two base nets, which the AO22s
# take again as an AND with their B pair kept tied. STATUS read 0 in bit 2.
set load_driver [[driver_of $hold_n] getInst]
set load_a      [pin_net $load_driver A]
set load_b      [pin_net $load_driver B]
if {[$load_a getName] ne "u_regs._708_" || [$load_b getName] ne "u_regs._726_"} {
    error "edit: [$hold_n getName] is not the NAND of u_regs._708_ and u_regs._726_"
}
base_net u_regs._708_ AO21x*_ASAP7_75t_*
base_net u_regs._726_ INVx*_ASAP7_75t_*

use inv1  status_true      [list A $status_n Y $status]
use ao2   load_true        [list A1 $load_a A2 $load_b Y $load] {B1 B2}
use ao3   read_select      [list A1 $status A2 $load Y $read_status] {B1 B2}
use inv0  flag_true        [list A $flag_n Y $flag]
use ao1   read_data        [list A1 $read_status A2 $flag B1 $read_d B2 $read_d Y $read_d_flag]
connect $read_flop D $read_d_flag

# ============================================================================
# Used spares
# ============================================================================

# The committed list must name exactly the spares used here, with the
# pins that each keeps tied
set listed {}
set handle [open $used_list]
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lappend listed [list {*}$line]
}
close $handle
if {[lsort $listed] ne [lsort $used]} {
    error "edit: $used_list differs from the spares used:\n[join [lsort $used] \n]"
}

# ============================================================================
# Nets to route
# ============================================================================

# A net that only gained pins keeps its wiring and gains a branch. A net
# that lost pins keeps the wiring that joins its other pins, which
# eco/bus_error/trim.py cuts from the DEF, and gains a branch if it gained
# pins too. New nets have no wiring yet.
proc pin_shapes {name state iterm} {
    set shapes {}
    foreach pair [$iterm getGeometries] {
        lassign $pair layer box
        lappend shapes [list $name $state "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}

set plan {}
set pin_boxes {}
dict for {name before} $pins_before {
    set net [$block findNet $name]
    set after [pins_of $net]
    set lost {}
    foreach pin $before {
        if {$pin ni $after} {
            lappend lost $pin
        }
    }
    set gained {}
    foreach pin $after {
        if {$pin ni $before} {
            lappend gained $pin
        }
    }
    set layers [wire_layers $net]
    if {![llength $before]} {
        lappend plan [list new $name {} $gained]
    } elseif {[llength $lost]} {
        lappend plan [list trim $name $layers $gained]
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $before} {
                lappend pin_boxes {*}[pin_shapes $name kept $iterm]
            }
        }
        foreach pin $lost {
            lassign [split $pin /] inst_name pin_name
            lappend pin_boxes {*}[pin_shapes $name lost [[$block findInst $inst_name] findITerm $pin_name]]
        }
    } else {
        lappend plan [list branch $name $layers $gained]
    }
}

set handle [open $build/be_1_edit_pins.txt w]
puts $handle "# Generated by eco/bus_error/edit.tcl: net, kept or lost, pin, layer, shape in DEF units"
foreach entry $pin_boxes {
    puts $handle [join $entry " "]
}
close $handle

# One line a net: kind, name, base layers and gained pins, lists joined by
# commas and '-' for none
proc joined {items} {
    return [expr {[llength $items] ? [join $items ,] : "-"}]
}

set handle [open $build/be_1_edit_nets.txt w]
puts $handle "# Generated by eco/bus_error/edit.tcl: kind, net, base layers, gained pins"
foreach entry [lsort -index 1 $plan] {
    lassign $entry kind name layers gained
    puts $handle "$kind $name [joined $layers] [joined $gained]"
}
close $handle

set handle [open $reports/be_1_edit.rpt w]
puts $handle [format "group %s, %.1f um from the slave's registers" $group \
    [expr {abs([lindex [dict get $group_point $group] 0] - [microns $centre_x]) \
         + abs([lindex [dict get $group_point $group] 1] - [microns $centre_y])}]]
puts $handle "hclk leaf [$clock_leaf getName], scan enable [$scan_enable getName]"
puts $handle "chain link [$link_from getName] -> [$flag_flop getName] -> [$link_to getName]"
puts $handle ""
foreach entry $used {
    set inst [base_inst [lindex $entry 0]]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $handle [format "%-18s %-20s %-16s %s" [$inst getName] [[$inst getMaster] getName] \
        [lindex $entry 1] [join $pins { }]]
}
puts $handle ""
foreach entry [lsort -index 1 $plan] {
    lassign $entry kind name layers gained
    puts $handle [format "%-8s %-34s %-24s %s" $kind $name [join $layers ,] [join $gained { }]]
}
close $handle
puts "edit: [llength $used] spares used, [llength $plan] nets to route"

# Attributes that the DEF does not carry, for import.tcl to put back: the
# dont_touch marks of the spares, their tie nets and the clock nets, and
# the taps' locked placement
set handle [open $build/be_1_attributes.txt w]
puts $handle "# Generated by eco/bus_error/edit.tcl: attribute and object name"
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle "inst_dont_touch [$inst getName]"
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        puts $handle "locked [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $handle "net_dont_touch [$net getName]"
    }
}
close $handle

save_stage be_1_edit.odb
write_def $build/be_1_edit.def
