# ----------------------------------------------------------------------------
# cts.tcl : clock trees, post-tree repair and legalization
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/flow/lib/report.tcl
source $root/flow/lib/tree.tcl
source $root/flow/lib/outline.tcl
source $root/flow/lib/mirror.tcl

load_stage 3_place.odb
set reports $build/reports

# ============================================================================
# Clock wire model
# ============================================================================

# The platform's clock estimate is 51 ohm/um, an average over thin layers.
# The trees are routed from M4 up with their trunks on M5 and M6, so they
# are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ============================================================================
# Trees
# ============================================================================

# The SRAMs come off the tree first: the builder would otherwise give them a
# macro tree of their own, clocked far ahead of the engine registers.
set sram_clocks [detach_macro_clocks $macro_master clk]

# SLVT buffers of BUFx12 class from the OCC outputs and the hclk mux down.
# Each root is already fixed beside its pin. The builder's dummy loads are
# refused, since they would be cells with no function.
set clock_buffer      BUFx12f_ASAP7_75t_SL
set clock_buffer_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

repair_clock_inverters
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer_list \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none \
    -dont_use_dummy_load

attach_macro_clocks $sram_clocks

# The builder treats the OCC's selecting cell as a macro sink and gives it a
# tree of its own from the port. Those buffers only add insertion ahead of
# the OCC, so they are taken out. The OCC's control flops stay balanced
# with the tree, since the skew limit counts every register of the clock.
foreach occ {u_occ_mod u_occ_dsp} {
    set select [[ord::get_db_block] findInst $occ.u_clock_mux.u_cell]
    set feed [feed_buffers [$select findITerm A1]]
    puts "$occ: [llength $feed] buffers ahead of the selecting cell removed"
    if {[llength $feed]} {
        remove_buffers {*}$feed
    }
}

# The control flops are balanced by a chain of delay buffers that the routed
# tree, faster than its estimate, would leave behind, so the chain is cut back
# to the tree's earliest sink.
set_propagated_clock [all_clocks]
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach {clock occ} {clk_mod u_occ_mod clk_dsp u_occ_dsp} {
        trim_control_chain $clock $occ
    }
}

# Double spacing on the trunks only. Double width left some 200 RECTONLY
# markers on M4 and M5 that the router did not clear, and the builder's own
# rule is left off because repair after the tree then stops with ODB-0445.
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "clock_trunk rule missing"
}
set trunks [clock_trunk_nets]
foreach net $trunks {
    $net setNonDefaultRule $trunk_rule
}
puts "clock_trunk rule on [llength $trunks] nets"

report_cts -out_file $reports/4_cts_tree.rpt

# ============================================================================
# Timing after the tree
# ============================================================================

# Port budgets now count from the tree's mean arrival, so the flow SDC is
# read a second time with the clocks propagated.
set ::clock_tree_built 1
read_sdc [flow_sdc]

detailed_placement
estimate_parasitics -placement
report_clock_slack $reports/4_cts_presetup.rpt ss

repair_timing -setup -setup_margin $setup_margin

# SRAM inputs need about 50 ps of hold at every corner. The margin covers
# the difference between placement estimates and extracted wires.
repair_timing -hold -hold_margin $hold_margin

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
puts "mirrored [mirror_cells] cells"
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_slack $reports/4_cts_slack.rpt ss
report_overall_slack $reports/4_cts_slack.rpt ss
report_hold_slack $reports/4_cts_hold.rpt {ff ss}
set hold_buffers [count_prefixed hold]
puts "hold buffers $hold_buffers"
file delete $reports/4_cts_paths.rpt
report_worst_paths $reports/4_cts_paths.rpt ss
vt_share $reports/4_cts_vt.rpt
report_size $reports/4_cts_size.rpt

save_stage 4_cts.odb
