# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# scan_clk
# ============================================================================

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

# Shift is entered with both test ports high. Every scan flop then runs on
# scan_clk, and only the OCC control flops stay on clk_mod and clk_dsp.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

propagate_clocks

# ============================================================================
# Ports on scan_clk
# ============================================================================

# Each port is driven or sampled by the tester at half the shift period.
set scan_edge     [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {mod_* ahb_* hresetn scan_in*}]
set_input_delay  {*}$scan_edge -max [half_period scan_clk] $tester_inputs
set_input_delay  {*}$scan_edge -min 0.0 $tester_inputs
set_output_delay {*}$scan_edge -max [half_period scan_clk] [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]

# ============================================================================
# OCC select
# ============================================================================

# The tester sets test_occ_sel during shift and holds it until the next
# shift, but only the OCC control flops take it, and they stay on the raw
# clk_mod and clk_dsp. It is therefore bounded from its scan_clk edge by its
# budget and one period of the capturing clock, with no hold check.
set_input_delay {*}$scan_edge -max [half_period scan_clk] [get_ports test_occ_sel]
set_input_delay {*}$scan_edge -min 0.0 [get_ports test_occ_sel]
bound_port_crossing [get_ports test_occ_sel] [half_period scan_clk] clk_mod
bound_port_crossing [get_ports test_occ_sel] [half_period scan_clk] clk_dsp
set_false_path -hold -from [get_ports test_occ_sel]

# ============================================================================
# Resets
# ============================================================================

# In test mode each reset port bypasses its synchronizer and drives the
# domain reset directly, and the tester sets it like any other input. It is
# bounded by one shift period from its launching edge, with no hold check,
# because it stays still while the chains shift.
set_input_delay {*}$scan_edge -max [half_period scan_clk] [get_ports {rst_mod_n rst_dsp_n}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {rst_mod_n rst_dsp_n}]
set_max_delay [clock_period scan_clk] -ignore_clock_latency -from [get_ports {rst_mod_n rst_dsp_n}]
set_false_path -hold -from [get_ports {rst_mod_n rst_dsp_n}]

# ============================================================================
# Crossings
# ============================================================================

# Besides the OCC control flops, the SE pin of each OCC's clock gate takes
# the OCC's synchronized scan_en from its raw clock. It rises two or three
# functional edges after scan_en, while scan_clk is still low, and then
# stays high through the shift, so like every other crossing it is bounded
# by one period of the capturing clock with no hold check.
bound_crossings [clock_names]
