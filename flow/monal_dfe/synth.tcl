# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of monal_dfe
# ----------------------------------------------------------------------------

yosys -import

set root     $::env(ROOT)
set build    $::env(BUILD)
set rtl_root [expr {[info exists ::env(RTL_ROOT)] ? $::env(RTL_ROOT) : $root}]
source $root/flow/lib/platform.tcl
source $root/flow/monal_dfe/config.tcl
file mkdir $build/reports $build/objects

# Source paths end up in the names and attributes of the elaborated cells,
# so files under the checkout are read by their path from it, and the
# netlist does not depend on where the checkout lies.
cd $root
proc local_path {path} {
    global root
    if {[string first $root/ $path] == 0} {
        return [string range $path [string length $root/] end]
    }
    return $path
}

# ============================================================================
# Libraries
# ============================================================================

# ABC reads plain Liberty only, so the kit's compressed files are expanded
# into the build tree.
set map_libs {}
foreach vt $synth_vt_list {
    foreach lib [corner_libs $synth_corner $vt] {
        set plain [local_path $build/objects/[file rootname [file tail $lib]]]
        if {[file extension $lib] ne ".gz"} {
            set plain [local_path $build/objects/[file tail $lib]]
        }
        exec gzip -dcf $lib > $plain
        lappend map_libs $plain
    }
}
set seq_lib [lindex $map_libs 4]

foreach lib $map_libs {
    read_liberty -lib -ignore_miss_func $lib
}
foreach lib [corner_libs $synth_corner SLVT] {
    read_liberty -lib -ignore_miss_func $lib
}
read_liberty -lib $macro_lib

# ============================================================================
# Elaboration
# ============================================================================

set handle [open $root/design.json]
set manifest [read $handle]
close $handle
regexp {"files"\s*:\s*\[([^\]]*)\]} $manifest -> file_block
set sources {}
foreach {-> name} [regexp -all -inline {"([^"]+)"} $file_block] {
    lappend sources [local_path $rtl_root/$name]
}

read_slang --keep-hierarchy --top $design_name {*}$sources
hierarchy -check -top $design_name
setattr -unset init

# ============================================================================
# Generic synthesis
# ============================================================================

# Register arrays are mapped to flops before the memory passes can merge
# their ports and widen the words, so that each flop keeps its RTL name
# (storage[3][5]) for the comparison against the RTL.
yosys proc
memory_collect
memory_map

# FSM recoding is off, so that the AHB state register stays as written for
# the same comparison.
synth -top $design_name -nofsm {*}$synth_args \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops take the name of the net they drive
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# ============================================================================
# Flops
# ============================================================================

set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
set flop_dont_use {}
foreach {-> cell} [regexp -all -inline {cell\s*\(\s*(\w+)} [exec cat $seq_lib]] {
    if {![string match *ASAP7* $cell]} {
        continue
    }
    regexp {^(\w+?)_ASAP7} $cell -> base
    if {$base ni $synth_flops} {
        lappend flop_dont_use -dont_use $cell
    }
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt
setundef -zero

# ============================================================================
# Logic mapping by clock domain
# ============================================================================

set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set constraint_file [local_path $build/objects/abc.constr]
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle

# Elaboration names each instance's module after its path (name$path).
proc module_select {names} {
    set selection {}
    foreach name $names {
        lappend selection $name "$name\$*"
    }
    return $selection
}

set dsp_select  [module_select $synth_dsp_modules]
set hclk_select [module_select $synth_hclk_modules]

abc -D $synth_period_dsp {*}$liberty_args {*}$dont_use -constr $constraint_file \
    {*}$dsp_select
abc -D $synth_period_hclk {*}$liberty_args {*}$dont_use -constr $constraint_file \
    {*}$hclk_select

# What is still unmapped runs on clk_mod, the fastest clock.
abc -D $synth_period_mod {*}$liberty_args {*}$dont_use -constr $constraint_file

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low

# ============================================================================
# Reports by unit, then flatten
# ============================================================================

tee -q -o $build/reports/synth_check.txt check
tee -q -o $build/reports/synth_stat_hier.txt stat {*}$liberty_args -liberty $macro_lib

# Own cells of every module instance, summed by unit
set handle [open $build/reports/synth_stat_hier.txt]
set stat_text [read $handle]
close $handle
array set unit_cells {}
array set unit_area {}
array set unit_count {}
foreach {-> module body} [regexp -all -inline {=== (\S+?) ===(.*?)Chip area} $stat_text] {
    regexp {^\\?([^$]+)} $module -> unit
    set cells 0
    set area 0.0
    regexp {\n\s+(\d+)\s+(\S+)\s+cells\n} $body -> cells area
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
        set unit_count($unit) 0
    }
    incr unit_cells($unit) $cells
    incr unit_count($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
}

set handle [open $build/reports/synth_units.txt w]
puts $handle [format "%-22s %9s %7s %10s" unit instances cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [array names unit_cells]] {
    puts $handle [format "%-22s %9d %7d %10.1f" $unit $unit_count($unit) $unit_cells($unit) $unit_area($unit)]
    incr total_cells $unit_cells($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
}
puts $handle [format "%-22s %9s %7d %10.1f" total "" $total_cells $total_area]
close $handle

# Name every cell so that it keeps its unit's path once flattened. The passes
# above leave the same cells and wires in an order that changes from run to
# run, so the objects are sorted by name before they are numbered and before
# the netlist is written, which makes the netlist the same on every run.
yosys sort
yosys rename -enumerate
flatten
opt_clean -purge
yosys sort
tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
