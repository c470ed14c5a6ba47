# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 kit files by corner and threshold
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set macro_lef $lef_dir/fakeram7_64x28.lef
set macro_lib $lib_dir/fakeram7_64x28.lib

# ============================================================================
# Cell libraries
# ============================================================================

proc vt_tag {vt} {
    return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lef {vt} {
    global lef_dir
    return $lef_dir/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
}

proc corner_libs {corner vt} {
    global lib_dir
    return [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The kit's ICG arcs carry the condition (ENA) + (!ENA * SE), under which
# OpenSTA stops every clock through an OCC once test_mode or scan_en is held
# by case analysis. Timing sessions read copies of the SEQ files without that
# condition, as sign-off does.
proc gate_free_copy {lib} {
    global build
    set copy $build/timing_lib/[file tail $lib]
    if {[file exists $copy]} {
        return $copy
    }
    file mkdir $build/timing_lib
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {[regsub -all $pattern $text {\1} text] == 0} {
        error "no ICG arc condition in $lib"
    }
    set partial $copy.[pid]
    set handle [open $partial w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $partial $copy
    return $copy
}

set tap_cell  TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t
