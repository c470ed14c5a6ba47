# ----------------------------------------------------------------------------
# capture.sdc : at-speed capture mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# scan_clk
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# Capture is entered with test_mode high. The hclk flops then run on scan_clk
# and the fast domains on their OCC pulses.
set_case_analysis 1 [get_ports test_mode]

# A select that a port drives, directly or through its port buffer, is the
# hclk mux's, which test_mode sets.
proc driven_by_port {net} {
    while {![llength [get_ports -quiet -of_objects $net]]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            return 0
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return 1
}

# scan_en stays free here so that its paths are timed, which leaves the
# select of each OCC clock mux undecided. Every clock mux whose select comes
# from logic rather than a port is held on its functional clock instead, at
# the pins of the mux cell and its select inverter.
set occ_select_pins {}
foreach inverter [get_cells *u_select_inv] {
    set select_pin [get_pins -of_objects $inverter -filter "direction == input"]
    set select_net [get_nets -of_objects $select_pin]
    if {[driven_by_port $select_net]} {
        continue
    }
    set mux_name [string range [get_property $inverter full_name] 0 end-12]
    set mux_pins [lmap pin [get_pins -of_objects $select_net -filter "direction == input"] {
        if {![string match ${mux_name}u_* [get_property $pin full_name]]} continue
        set pin
    }]
    if {[llength $mux_pins] != 2} {
        error "capture.sdc: the select of ${mux_name}u_cell is no longer one net"
    }
    lappend occ_select_pins {*}$mux_pins
}

# Only the OCC pulses clock the fast domains in capture, so each OCC mux
# stays on its functional clock.
set_case_analysis 0 $occ_select_pins

propagate_clocks

# ============================================================================
# clk_mod : modulator interface
# ============================================================================

set mod_edge [at_mean_arrival clk_mod]
set_input_delay {*}$mod_edge -max 310.0 [get_ports mod_*]
set_input_delay {*}$mod_edge -min  60.0 [get_ports mod_*]

# ============================================================================
# clk_dsp : baseband output
# ============================================================================

set dsp_edge [at_mean_arrival clk_dsp]
set_output_delay {*}$dsp_edge -max 460.0 [get_ports out_*]
set_output_delay {*}$dsp_edge -min   0.0 [get_ports out_*]

# ============================================================================
# scan_clk : AHB-Lite and the hclk flops
# ============================================================================

set scan_edge   [at_mean_arrival scan_clk]
set ahb_inputs  [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$scan_edge -max [half_period scan_clk] $ahb_inputs
set_input_delay  {*}$scan_edge -min 0.0 $ahb_inputs
set_output_delay {*}$scan_edge -max [half_period scan_clk] $ahb_outputs
set_output_delay {*}$scan_edge -min 0.0 $ahb_outputs

# hresetn also enters a synchronizer in each fast domain.
bound_port_crossing [get_ports hresetn] [half_period scan_clk] clk_mod
bound_port_crossing [get_ports hresetn] [half_period scan_clk] clk_dsp

# ============================================================================
# Resets
# ============================================================================

# rst_mod_n and rst_dsp_n bypass their synchronizers in test mode and drive
# each domain reset directly. The tester sets them on scan_clk before
# scan_en falls, and an OCC fires 16 clk_mod cycles (14.2 ns) after it has
# seen that fall, so they are bounded by one scan_clk period (10 ns) from
# their launching edge and have no hold check.
set_input_delay {*}$scan_edge -max [half_period scan_clk] [get_ports {rst_mod_n rst_dsp_n}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {rst_mod_n rst_dsp_n}]
set_max_delay [clock_period scan_clk] -ignore_clock_latency -from [get_ports {rst_mod_n rst_dsp_n}]
set_false_path -hold -from [get_ports {rst_mod_n rst_dsp_n}]

# ============================================================================
# Test ports
# ============================================================================

# test_occ_sel was set during shift and is held until the next shift. Only
# the OCC control flops on the raw clk_mod and clk_dsp take it, so it is
# bounded from its scan_clk edge by its budget and one period of the
# capturing clock, with no hold check.
set_input_delay {*}$scan_edge -max [half_period scan_clk] [get_ports test_occ_sel]
set_input_delay {*}$scan_edge -min 0.0 [get_ports test_occ_sel]
bound_port_crossing [get_ports test_occ_sel] [half_period scan_clk] clk_mod
bound_port_crossing [get_ports test_occ_sel] [half_period scan_clk] clk_dsp
set_false_path -hold -from [get_ports test_occ_sel]

dict for {clock chains} $scan_chains {
    if {$clock eq "hclk"} {
        set clock scan_clk
    }
    set edge [at_mean_arrival $clock]
    set_input_delay  {*}$edge -max [half_period $clock] [scan_ports scan_in $chains]
    set_input_delay  {*}$edge -min 0.0 [scan_ports scan_in $chains]
    set_output_delay {*}$edge -max [half_period $clock] [scan_ports scan_out $chains]
    set_output_delay {*}$edge -min 0.0 [scan_ports scan_out $chains]
}

# scan_en is driven by the tester on scan_clk like the other test ports.
set_input_delay {*}$scan_edge -max [half_period scan_clk] [get_ports scan_en]
set_input_delay {*}$scan_edge -min 0.0 [get_ports scan_en]

# The fast domains see scan_en fall asynchronously, and an OCC fires only 16
# clk_mod cycles (14.2 ns) after it has seen that fall. scan_en is therefore
# bounded by one scan_clk period (10 ns) from its launching edge to every SE
# pin and OCC synchronizer on clk_mod and clk_dsp.
set_max_delay [clock_period scan_clk] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {clk_mod clk_dsp}]

# ============================================================================
# Crossings
# ============================================================================

bound_crossings [clock_names]
