# ----------------------------------------------------------------------------
# edit.tcl : IQ_SWAP netlist edit on the release 1.0.1 database
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl

set base    $::env(BASE)
set reports $build/reports

read_libraries
read_db $base/6_final.odb
set_flow_dont_use
set block [ord::get_db_block]

# The release's cells, for the picture and the records
set handle [open $reports/base_cells.txt w]
foreach inst [$block getInsts] {
    puts $handle [$inst getName]
}
close $handle

# ============================================================================
# Base objects
# ============================================================================

# Names are the release's own. Every net that the edit reads is checked
# against the cell that drives it, so that a netlist other than release
# 1.0.1's stops the edit instead of changing it.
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

proc base_net {name driver_master} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "edit: no net $name in the base database"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getMaster]
        }
    }
    if {[llength $drivers] != 1 || ![string match $driver_master [[lindex $drivers 0] getName]]} {
        error "edit: net $name is not driven by one $driver_master"
    }
    return $net
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# CTRL register and holding word (hclk)
set hold_flop      [base_inst {u_regs.hold$_SDFFE_PN1P_}]
set read_flop      [base_inst [escaped {u_regs.ahb_hrdata[3]$_SDFFCE_PN0P_}]]
set write_bit      [base_inst [escaped {u_regs.write_data[3]$_DFFE_PP_}]]
set hresetn        [base_net u_regs._568_ BUFx2_ASAP7_75t_*]
set ctrl_go        [base_net u_regs._618_ AND3x1_ASAP7_75t_*]
set ctrl_go_n      [base_net u_regs._602_ NAND3x1_ASAP7_75t_*]
set dsp_send       [base_net u_regs._616_ AND2x2_ASAP7_75t_*]
set ctrl_select_n  [base_net u_regs._688_ OR3x1_ASAP7_75t_*]
set read_keep      [base_net net1289 BUFx2_ASAP7_75t_*]
set write_bit_n    [pin_net $write_bit QN]

# clk_dsp receiver
set cfg_hold_flop  [base_inst {u_dsp_config.cfg_hold$_SDFFE_PN1P_}]
set dsp_reset      [base_net net1383 BUFx2_ASAP7_75t_*]
set no_arrival     [base_net u_dsp_config._47_ XOR2x2_ASAP7_75t_*]
set hresetn_sync   [base_net u_dsp_config.hresetn_sync INVx1_ASAP7_75t_*]

# Output registers
set valid_flop     [base_inst {u_channel.total_valid$_SDFF_PP0_}]
set valid_n        [pin_net $valid_flop QN]

# ============================================================================
# Edit
# ============================================================================

set fill_cells {}
foreach tag {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
remove_fillers

global_route -start_incremental

set added   {}
set is_added [dict create]
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "edit: net $name exists already"
    }
    return $net
}

# A new cell starts on the site of the cell it sits beside, and the
# legalizer moves it to the nearest free sites.
proc add_cell {name master_name beside pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "edit: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "edit: instance $name exists already"
    }
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "edit: $master_name has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend ::added $inst
    dict set ::is_added [$inst getName] 1
    return $inst
}

# Moves a base pin to another net, leaving the old net on its other pins
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

set flop SDFHx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# CTRL IQ_SWAP and its holding word bit (hclk, beside HOLD, chain 7)
# ----------------------------------------------------------------------------

# Both flops store the true value and drive their QN, as the base flops do.
# IQ_SWAP loads write_data[3] on ctrl_go and clears on hresetn. The holding
# word bit loads the next IQ_SWAP on every send, which is the written bit on
# ctrl_go and the register on a resend.
set iq_swap_n      [new_net u_regs.iq_swap_n]
set iq_swap_next   [new_net u_regs.iq_swap_next]
set iq_swap_d      [new_net u_regs.iq_swap_d]
set word_n         [new_net u_regs.dsp_config_word_3_n]
set word_keep      [new_net u_regs.dsp_config_word_3_keep]
set word_d         [new_net u_regs.dsp_config_word_3_d]
set word           [new_net [escaped {dsp_config_word[3]}]]
set chain_in       [pin_net $hold_flop SI]

add_cell u_regs.iq_swap_next_gate AOI22x1_ASAP7_75t_R $hold_flop \
    [list A1 $write_bit_n A2 $ctrl_go B1 $iq_swap_n B2 $ctrl_go_n Y $iq_swap_next]
add_cell u_regs.iq_swap_reset_gate AND2x2_ASAP7_75t_R $hold_flop \
    [list A $hresetn B $iq_swap_next Y $iq_swap_d]
add_cell {u_regs.iq_swap$_SDFFE_PN0P_} $flop $hold_flop \
    [list CLK [pin_net $hold_flop CLK] D $iq_swap_d QN $iq_swap_n SE [pin_net $hold_flop SE] SI $chain_in]

add_cell u_regs.dsp_config_word_3_keep_gate NAND2x1_ASAP7_75t_R $hold_flop \
    [list A $dsp_send B $iq_swap_next Y $word_keep]
add_cell u_regs.dsp_config_word_3_next_gate OAI21x1_ASAP7_75t_R $hold_flop \
    [list A1 $dsp_send A2 $word_n B $word_keep Y $word_d]
add_cell [escaped {u_regs.dsp_config_word[3]$_DFFE_PP_}] $flop $hold_flop \
    [list CLK [pin_net $hold_flop CLK] D $word_d QN $word_n SE [pin_net $hold_flop SE] SI $iq_swap_n]
add_cell u_regs.dsp_config_word_3_gate INVx1_ASAP7_75t_R $hold_flop \
    [list A $word_n Y $word]

move_pin $hold_flop SI $word_n

# ----------------------------------------------------------------------------
# Read-back (hclk)
# ----------------------------------------------------------------------------

# CTRL bit 3 read 0 in the base, so IQ_SWAP is ORed into ahb_hrdata[3] on a
# read load of CTRL. read_keep is low on the cycle that loads a read value.
set read_d_base    [pin_net $read_flop D]
set read_ctrl      [new_net u_regs.read_iq_swap]
set read_d         [new_net u_regs.ahb_hrdata_3_d]

add_cell u_regs.read_iq_swap_gate NOR3x1_ASAP7_75t_R $read_flop \
    [list A $read_keep B $ctrl_select_n C $iq_swap_n Y $read_ctrl]
add_cell u_regs.ahb_hrdata_3_gate OR2x2_ASAP7_75t_R $read_flop \
    [list A $read_d_base B $read_ctrl Y $read_d]
move_pin $read_flop D $read_d

# ----------------------------------------------------------------------------
# clk_dsp copy (beside HOLD's copy, in its chain)
# ----------------------------------------------------------------------------

# The same load and default as cfg_hold: the word is taken on a capture
# outside rst_dsp_n, and the synchronized hresetn clears it.
set cfg_n          [new_net u_dsp_config.cfg_iq_swap_n]
set cfg_take       [new_net u_dsp_config.cfg_iq_swap_take]
set cfg_keep       [new_net u_dsp_config.cfg_iq_swap_keep]
set cfg_d          [new_net u_dsp_config.cfg_iq_swap_d]
set dsp_chain_in   [pin_net $cfg_hold_flop SI]

add_cell u_dsp_config.cfg_iq_swap_take_gate OAI21x1_ASAP7_75t_R $cfg_hold_flop \
    [list A1 $dsp_reset A2 $no_arrival B $cfg_n Y $cfg_take]
add_cell u_dsp_config.cfg_iq_swap_keep_gate OR3x1_ASAP7_75t_R $cfg_hold_flop \
    [list A $word B $dsp_reset C $no_arrival Y $cfg_keep]
add_cell u_dsp_config.cfg_iq_swap_reset_gate AND3x1_ASAP7_75t_R $cfg_hold_flop \
    [list A $cfg_take B $cfg_keep C $hresetn_sync Y $cfg_d]
add_cell {u_dsp_config.cfg_iq_swap$_SDFFE_PN0P_} $flop $cfg_hold_flop \
    [list CLK [pin_net $cfg_hold_flop CLK] D $cfg_d QN $cfg_n SE [pin_net $cfg_hold_flop SE] SI $dsp_chain_in]

move_pin $cfg_hold_flop SI $cfg_n

# ----------------------------------------------------------------------------
# Output selection (clk_dsp)
# ----------------------------------------------------------------------------

# The select is IQ_SWAP and the load strobe together. Each register's D
# net already holds its own value between strobes and the new sample on a
# strobe, so with the select high out_i takes out_q's D net and out_q takes
# out_i's, and between strobes each register keeps its own.
set swap           [new_net u_channel.swap_load]
set no_swap        [new_net u_channel.swap_load_n]
set first_out      [base_inst [escaped {u_channel.out_i[0]$_DFFE_PP_}]]

add_cell u_channel.swap_load_gate NOR2x1_ASAP7_75t_R $first_out \
    [list A $valid_n B $cfg_n Y $swap]
add_cell u_channel.swap_load_n_gate OR2x2_ASAP7_75t_R $first_out \
    [list A $valid_n B $cfg_n Y $no_swap]

for {set bit 0} {$bit < 16} {incr bit} {
    set out_i [base_inst [escaped "u_channel.out_i\[$bit\]\$_DFFE_PP_"]]
    set out_q [base_inst [escaped "u_channel.out_q\[$bit\]\$_DFFE_PP_"]]
    set next_i [pin_net $out_i D]
    set next_q [pin_net $out_q D]
    set d_i [new_net u_channel.out_i_${bit}_d]
    set d_q [new_net u_channel.out_q_${bit}_d]
    add_cell u_channel.out_i_${bit}_swap_gate AO22x1_ASAP7_75t_R $out_i \
        [list A1 $swap A2 $next_q B1 $no_swap B2 $next_i Y $d_i]
    add_cell u_channel.out_q_${bit}_swap_gate AO22x1_ASAP7_75t_R $out_q \
        [list A1 $swap A2 $next_i B1 $no_swap B2 $next_q Y $d_q]
    move_pin $out_i D $d_i
    move_pin $out_q D $d_q
}

puts "edit: [llength $added] cells added, [dict size $touched] nets new or touched"
global_connect

# ============================================================================
# Placement
# ============================================================================

# Base cells are locked, so that only the new cells move, and get their own
# status back afterwards.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::is_added [$inst getName]]} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

legalize

# ============================================================================
# Repair of the new nets
# ============================================================================

# Slew, capacitance and fanout on the new nets only. Base cells and the nets
# that the edit left alone are kept from repair, which reads the release's
# extracted parasitics for them and estimates the rest from placement.
set ::clock_tree_built 1
source $root/constraints/common.sdc
source $root/constraints/func.sdc
set_parasitic_model
estimate_parasitics -placement
foreach corner {ss tt ff} {
    read_spef -corner $corner $base/6_final.spef
}

set kept_insts {}
set is_kept [dict create]
foreach inst [$block getInsts] {
    dict set is_kept [$inst getName] 1
    if {![dict exists $is_added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

set before [llength [$block getInsts]]
repair_design -slew_margin $design_margin -cap_margin $design_margin
foreach inst [$block getInsts] {
    if {![dict exists $is_kept [$inst getName]]} {
        lappend added $inst
        dict set is_added [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
}
puts "edit: repair added [expr {[llength [$block getInsts]] - $before}] cells"

foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}
global_connect
legalize

# ============================================================================
# Guides
# ============================================================================

# The touched base nets lose their wires, so that the router connects them
# again from the new guides together with the new nets.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/iq_1_edit_congestion.rpt

set handle [open $reports/iq_1_edit_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $handle [format "%-48s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $handle
set handle [open $reports/iq_1_edit_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
puts "edit: [llength $added] cells added, [dict size $touched] nets to route"
save_stage iq_1_edit.odb
