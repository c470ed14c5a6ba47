# ----------------------------------------------------------------------------
# flow.sdc : merged constraints for placement, tree and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# scan_clk
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# test_mode and scan_en are left free, so that repair sees the functional and
# the shift paths in one session. The functional clocks and scan_clk then
# both reach every scanned flop through the clock muxes, which pass only one
# of them at a time.
set_clock_groups -logically_exclusive -group {clk_mod clk_dsp hclk} -group scan_clk

propagate_clocks

# ============================================================================
# Port budgets
# ============================================================================

# Every port carries the budget of each mode that times it, on that mode's
# clock, so that placement, tree and route repair see the hold paths that
# sign-off checks in func, shift and capture. A budget on scan_clk counts from
# the flow's mean scan_clk arrival, which with test_mode free averages over
# every scanned flop, as in shift. Capture puts only the hclk flops on
# scan_clk, and their mean is earlier, so the minimum input delay of each
# port that capture times on scan_clk (AHB inputs, hresetn, scan_in[7] and
# the test ports) is moved earlier by that difference, the largest over the
# loaded corners. Ports that only shift times on scan_clk keep 0.
proc scan_clk_capture_offset {} {
    lassign [::clock_arrival::measure scan_clk] name scan_pins scan_means
    lassign [::clock_arrival::measure hclk] name hclk_pins hclk_means
    if {![dict size $scan_means] || ![dict size $hclk_pins]} {
        return 0.0
    }
    set times {}
    dict for {pin corners} $hclk_pins {
        if {![dict exists $scan_pins $pin]} {
            continue
        }
        dict for {corner time} [dict get $scan_pins $pin] {
            dict lappend times $corner $time
        }
    }
    set offset 0.0
    dict for {corner values} $times {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set offset [expr {max($offset, [dict get $scan_means $corner] - $mean)}]
    }
    return [sta::time_sta_ui $offset]
}

set scan_edge   [at_mean_arrival scan_clk]
set scan_early  [expr {-[scan_clk_capture_offset]}]
set tester_half [half_period scan_clk]
puts "flow.sdc: scan_clk minimum input delay $scan_early"

proc tester_inputs {ports {early 0.0}} {
    global scan_edge tester_half
    set_input_delay {*}$scan_edge -max $tester_half $ports -add_delay
    set_input_delay {*}$scan_edge -min $early $ports -add_delay
}

proc tester_outputs {ports} {
    global scan_edge tester_half
    set_output_delay {*}$scan_edge -max $tester_half $ports -add_delay
    set_output_delay {*}$scan_edge -min 0.0 $ports -add_delay
}

# clk_mod : modulator interface (func, capture), tester in shift
set mod_edge [at_mean_arrival clk_mod]
set_input_delay {*}$mod_edge -max 310.0 [get_ports mod_*]
set_input_delay {*}$mod_edge -min  60.0 [get_ports mod_*]
tester_inputs [get_ports mod_*]

# clk_dsp : baseband output (func, capture), tester in shift
set dsp_edge [at_mean_arrival clk_dsp]
set_output_delay {*}$dsp_edge -max 460.0 [get_ports out_*]
set_output_delay {*}$dsp_edge -min   0.0 [get_ports out_*]
tester_outputs [get_ports out_*]

# hclk : AHB-Lite (func), tester in shift and capture
set ahb_edge    [at_mean_arrival hclk]
set ahb_inputs  [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$ahb_edge -max 1250.0 $ahb_inputs
set_input_delay  {*}$ahb_edge -min    0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max 1250.0 $ahb_outputs
set_output_delay {*}$ahb_edge -min    0.0 $ahb_outputs
tester_inputs  $ahb_inputs $scan_early
tester_outputs $ahb_outputs

# hresetn also enters a synchronizer in each fast domain.
bound_port_crossing [get_ports hresetn] 1250.0 clk_mod
bound_port_crossing [get_ports hresetn] 1250.0 clk_dsp

# Scan ports: on the chain's capture domain (func, and capture for the fast
# domains) and on scan_clk (shift, and capture for the hclk chain).
dict for {clock chains} $scan_chains {
    set edge [at_mean_arrival $clock]
    set_input_delay  {*}$edge -max [half_period $clock] [scan_ports scan_in $chains]
    set_input_delay  {*}$edge -min 0.0 [scan_ports scan_in $chains]
    set_output_delay {*}$edge -max [half_period $clock] [scan_ports scan_out $chains]
    set_output_delay {*}$edge -min 0.0 [scan_ports scan_out $chains]
    tester_inputs  [scan_ports scan_in $chains] [expr {$clock eq "hclk" ? $scan_early : 0.0}]
    tester_outputs [scan_ports scan_out $chains]
}

# ============================================================================
# Resets
# ============================================================================

# rst_mod_n and rst_dsp_n are asynchronous and have no hold check in any
# mode. With test_mode free each also reaches its whole domain through the
# test bypass, which only the test modes use and bound by one scan_clk
# period. The reset synchronizers keep the functional bound of one period of
# their domain.
set_max_delay [clock_period scan_clk] -ignore_clock_latency -from [get_ports {rst_mod_n rst_dsp_n}]
set_max_delay [clock_period clk_mod] -ignore_clock_latency -from [get_ports rst_mod_n] -to [all_registers -async_pins]
set_max_delay [clock_period clk_dsp] -ignore_clock_latency -from [get_ports rst_dsp_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_mod_n rst_dsp_n}]

# ============================================================================
# Test ports
# ============================================================================

# The tester sets test_mode, scan_en and test_occ_sel on scan_clk, and
# test_occ_sel reaches only the OCC control flops on the raw clocks. They are
# launched on every clock, so that each of their paths has a clock, and
# bounded by one scan_clk period. test_mode and test_occ_sel have no hold
# check in any mode (case analysis, or a crossing into the OCC). scan_en is
# held by case analysis in func and shift, but capture times it on scan_clk
# into the hclk flops with a hold check, so its scan_clk hold stays here.
set test_ports [get_ports {test_mode scan_en test_occ_sel}]
foreach clock {clk_mod clk_dsp hclk} {
    set edge [at_mean_arrival $clock]
    set_input_delay {*}$edge -max [half_period $clock] $test_ports -add_delay
    set_input_delay {*}$edge -min 0.0 $test_ports -add_delay
}
tester_inputs $test_ports $scan_early
set_max_delay [clock_period scan_clk] -ignore_clock_latency -from $test_ports
set_false_path -hold -from [get_ports {test_mode test_occ_sel}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {clk_mod clk_dsp hclk}]

# ============================================================================
# Crossings
# ============================================================================

bound_crossings {clk_mod clk_dsp hclk}
