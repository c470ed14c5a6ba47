# ----------------------------------------------------------------------------
# views.tcl : Liberty abstract or SDC of one mode and corner
# ----------------------------------------------------------------------------

# One session for each corner: with several loaded, the fast view takes the
# slow corner's clock-to-output and hides hold at the next level.

set root   $::env(ROOT)
set build  $::env(BUILD)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set_thread_count $::env(THREADS)
source $root/flow/lib/platform.tcl
source $root/flow/monal_dfe/config.tcl

suppress_message STA 1111
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach lib [corner_libs [string toupper $corner] $vt] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib [gate_free_copy $lib]
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db $build/6_final.odb
read_spef $build/6_final.spef

set ::clock_tree_built 1

# The model is written without driving cells and port loads, so that the
# next level adds its own. OpenSTA keeps a driving cell after set_drive 0,
# and a port load stays in the reduced parasitics once any timing has run,
# which adds it twice to every output table. Both commands of common.sdc are
# therefore skipped while the model's constraints are read. The SDC is
# written in a session of its own that reads them whole.
set skipped {}
if {$output eq "lib"} {
    set skipped {set_driving_cell set_load}
}
foreach command $skipped {
    rename $command held_$command
    proc $command {args} {}
}

# Sourced, since read_sdc stops on an exception set inside one of
# common.sdc's procedures while it looks for the line.
source $root/constraints/common.sdc
source $root/constraints/$mode.sdc

foreach command $skipped {
    rename $command {}
    rename held_$command $command
}

# Each input takes the port driver's transition without its delay
if {$output eq "lib"} {
    source $root/flow/monal_dfe/port_driver.tcl
    foreach edge {rise fall} {
        set_input_transition -$edge [dict get $input_transition $corner $edge] [all_inputs]
    }
}

set views $build/views
file mkdir $views
if {$output eq "lib"} {
    write_timing_model -library_name ${design_name}_${mode}_$corner $views/${design_name}_${mode}_$corner.lib
} else {
    write_sdc $views/${design_name}_$mode.sdc
}
