# ----------------------------------------------------------------------------
# config.tcl : monal_dfe flow settings by stage
# ----------------------------------------------------------------------------

set design_name monal_dfe

# ============================================================================
# Synthesis
# ============================================================================

# LVT first, so that flops take LVT. SLVT is left out of mapping to keep it
# under the specification's 25% cell share; repair may still use it on paths
# that need it.
set synth_vt_list       {LVT RVT}
set synth_corner        SS

# Every flop maps to DFFHQNx1, the only plain flop with a scan twin (SDFHx1).
# DFFASRHQNx1 stays for the reset synchronizers, which are not scanned.
set synth_flops         {DFFHQNx1 DFFASRHQNx1}

# The kit's list bars the fractional-drive cells, scan flops and clock gates;
# flops without a scan twin and latches are added.
set synth_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DLL* DHL*}

# Each domain is mapped at its own period (ps). ABC relaxes every path of a
# module towards its target, so clk_mod is mapped at 700 ps: the 189 ps left
# are for the tree's skew, OCV on the clock paths and hold buffers, which the
# placed slack of +1 ps at 888.9 ps could not absorb.
set synth_period_mod    700.0
set synth_period_dsp    1017.3
set synth_period_hclk   2500.0
set synth_dsp_modules   {dfe_channel_filter dfe_channel_engine dfe_sram_64x28}
set synth_hclk_modules  {dfe_ahb_regs}

# The kit adder map (FAx1, HAxp5) left 8x8 multipliers 160 ps short of 800 ps,
# so adders stay generic and ABC maps them with the rest of the logic.
set synth_args          {-noabc}

set synth_driver        BUFx2_ASAP7_75t_L
set synth_load_ff       3.898
set synth_tie_high      {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low       {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Floorplan
# ============================================================================

# Outline: the bounding box less the modulator's south-west notch. It is
# held at release 1.x's size, which the chip's floorplan reserves, so the
# starting utilization is reported rather than set (about 53%).
set die_width           146.016
set die_height          116.910
set notch_width_ratio   0.40
set notch_height_ratio  0.35

# Four rows of margin keep the edge pins' wires clear of the endcaps.
set core_margin         1.08

# SRAM column on the east edge. The halo is 0.5 um, not the kit's 2 um, so
# that the rows between SRAMs keep their rails. The band west of the SRAM pins
# holds about five hold buffers for each SRAM input.
set macro_master        fakeram7_64x28
set macro_halo          0.5
set hold_band_width     4.0
# One M4 track between the SRAMs of a pair, see floorplan.tcl
set pair_gap            0.048

# Pins; the outputs use M6 to pass over the SRAMs' M1 to M4 obstruction.
set pin_layer_h         M4
set pin_layer_v         M5
set pin_layer_out       M6
set mod_pin_span        20.0
set pin_depth           0.084

# Regions (um); the corner band follows both inner edges of the notch. Only
# a square at the inner corner is kept free of logic, for the clk_mod root,
# because the band's own cells fill about half of it.
set corner_band         25.0
set corner_cap_size     12.0

# ============================================================================
# Power grid
# ============================================================================

# M5 at twice the kit's pitch leaves more M3 and M4 free of via stacks. M6 at
# half the kit's pitch and M7 at 5.4 um keep the SRAMs' drop within the
# limit, since each SRAM draws its current through the few straps above it.
# M7 and M8 are added above the kit's grid, which ends on M6.
set rail_width          0.018
set rail_pitch          0.54
set m5_width            0.12
set m5_pitch            10.8
set m6_width            0.288
set m6_pitch            2.7
set m7_width            0.544
set m7_pitch            5.4
set m8_width            1.6
set m8_pitch            21.6
set sram_m5_pitch       1.2

# V6 cuts at the kit default spacing break V6.S.1-2-3.
set m6_m7_cut_pitch     {0.34 0.08}
set tap_distance        25

# ============================================================================
# Placement
# ============================================================================

# Scan flops, taps and timing buffers bring the cells to about 60% of the
# free rows, so the placer's target sits above that.
set place_density       0.70


# Synchronizer stages stay plain flops. Chains split by capture domain in
# proportion to the scan flops (3,403 on clk_mod, 2,665 on clk_dsp and 278 on
# hclk), which gives chains of about 850, 890 and 280 flops.
set scan_enable_port    scan_en
set scan_exclude        {*sync_stage* *reset_pipe*}
set scan_chains         {clk_mod {0 1 2 3} clk_dsp {4 5 6} hclk {7}}

# Spare groups for a metal-only change of up to about 20 gates and two flops,
# the mix of release 1.1's edit with buffers for hold and drive fixes. The
# lattice's diamonds have a radius of 17 um, and every point of the core is
# planned within 18 um of a group, which leaves 2 um of the 20 um reach for
# legalization. The rows are the one below the point, its own and the one
# above.
set spare_rows {
    {ao0 AO22x1_ASAP7_75t_R ao1 AO22x1_ASAP7_75t_R ao2 AO22x1_ASAP7_75t_R ao3 AO22x1_ASAP7_75t_R
     nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R}
    {ff0 SDFHx1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R}
    {nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi0 AOI22x1_ASAP7_75t_R oai0 OAI21x1_ASAP7_75t_R
     inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R buf0 BUFx2_ASAP7_75t_R buf1 BUFx2_ASAP7_75t_R}
}
set spare_tie           {tie TIELOx1_ASAP7_75t_R}
set spare_pitch_x       34.0
set spare_pitch_y       17.0
set spare_plan_reach    18.0
set spare_reach         20.0
set spare_half_width    2.0
set spare_half_height   0.41

# Repair may size scan flops and clock gates, which synthesis never maps.
set place_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DLL* DHL* SDFL*}
set setup_margin        0.0

# Hold is repaired to this margin after the tree and at global route, in ps.
# Sign-off's extracted hold at FF came out 1.6 to 4.3 ps below the repair
# margin on two builds of one release, and flat chip timing loses 4 to 6 ps
# more inside the block, so 14 ps leaves about 8 ps at sign-off and 2 ps or
# more at the chip (implementation chapter, hold margin).
set hold_margin         14.0

# Slew and capacitance are repaired this many percent under their limits, so
# that sign-off's extracted figures stay clear of them: one build of release
# 1.0 read 320.4 ps against the 320 ps slew limit on a repaired net.
set design_margin       10

# Above this a region leaves too little room for the clock tree and repair
# buffers that come after placement.
set region_util_max     0.80

# ============================================================================
# Routing
# ============================================================================

set route_layer_min     M2
set route_layer_max     M7
