# ----------------------------------------------------------------------------
# import.tcl : routed edit database from the spliced DEF
# ----------------------------------------------------------------------------

source $::env(ROOT)/flow/lib/open.tcl
source $root/eco/bus_error/wires.tcl

read_physical
read_def $build/be_2_route.def
set block [ord::get_db_block]

# Attributes that the DEF does not carry
set restored 0
set handle [open $build/be_1_attributes.txt]
while {[gets $handle line] >= 0} {
    lassign $line attribute name
    switch $attribute {
        inst_dont_touch { [$block findInst $name] setDoNotTouch 1 }
        locked          { [$block findInst $name] setPlacementStatus LOCKED }
        net_dont_touch  { [$block findNet $name] setDoNotTouch 1 }
        default         { continue }
    }
    incr restored
}
close $handle
puts "import: $restored dont_touch and locked attributes restored"

# Layers of each planned net before and after
set planned {}
set handle [open $build/be_1_edit_nets.txt]
set report [open $build/reports/be_2_layers.rpt w]
puts $report [format "%-8s %-34s %-20s %s" kind net before after]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    lassign $line kind name before
    lappend planned $name
    set before [expr {$before eq "-" ? {} : [split $before ,]}]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "import: $name has no routing"
    }
    puts $report [format "%-8s %-34s %-20s %s" $kind $name [join $before ,] [join [wire_layers $net] ,]]
}
close $handle
close $report

# The router's rule check over the edit's nets and their neighbours, on the
# spliced wiring as the database now holds it
set xs {}
set ys {}
foreach name $planned {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
# The check also marks held shapes that its box cuts at the edge, so only
# markers that name a planned net count.
drt::check_drc -box $area -output_file $build/reports/be_2_check_drc.rpt -marker_name edit
# Each such marker becomes a keep-out for the next scratch route: its box
# and 0.015 um around it, on its layer.
set markers 0
set sources {}
set handle [open $build/reports/be_2_check_drc.rpt]
set keepouts [open $build/be_2_keepouts.txt a]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> x0 y0 x1 y1 layer]} {
        foreach source $sources {
            if {[string range $source 4 end] in $planned} {
                incr markers
                puts "import: $layer $x0 $y0 $x1 $y1 $sources"
                puts $keepouts [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 - 0.015}] [expr {$y0 - 0.015}] \
                    [expr {$x1 + 0.015}] [expr {$y1 + 0.015}]]
                break
            }
        }
    }
}
close $keepouts
close $handle
puts "import: $markers rule markers on the edit's nets"
if {$markers > 0} {
    puts "import: the spliced wiring has $markers rule markers on the edit's nets"
    exit 2
}

save_stage be_2_route.odb
