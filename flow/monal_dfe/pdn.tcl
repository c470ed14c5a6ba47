# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M8 supply pins
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl

read_db $build/2_1_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M8 carries the block's supply pins. M7 runs across M6 and M8 so that each
# M8 strap reaches the M6 mesh through its own via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 \
    -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 \
    -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 \
    -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 0.32 \
    -pitch $m8_pitch -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# ============================================================================
# SRAM grid
# ============================================================================

# A halo of 0.5 um, not the kit's 2 um, so that the rows between SRAM pairs
# keep their rails for the hold buffers placed there.
define_pdn_grid -name sram -macro -cells $macro_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 \
    -pitch $sram_m5_pitch -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ============================================================================
# Checks
# ============================================================================

# M8 has no resistance in the platform; the extraction rules' value lets
# the grid analysis run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

save_stage 2_floorplan.odb
