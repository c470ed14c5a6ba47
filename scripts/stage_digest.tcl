# ----------------------------------------------------------------------------
# stage_digest.tcl : digests of one stage database, to compare two builds
# ----------------------------------------------------------------------------
#
# openroad -no_init -no_splash -exit scripts/stage_digest.tcl with ODB set to
# a database. Prints one line of key=value fields:
#   cells      instance count
#   hpwl_um    half-perimeter wire length over every signal net, in um
#   place      digest of every instance's name, master, origin, orient, status
#   connect    digest of every net's name and its sorted pins
#   pins       digest of the DEF's PINS section
#   wires      digest of the routed nets' and supply nets' DEF sections
# Lines are sorted by name before hashing, so the digests do not depend on
# the database's object order, only on what it holds. A missing database or
# hashing program fails the script.

set odb_path $::env(ODB)
if {![file exists $odb_path]} {
    puts stderr "stage_digest: no database $odb_path"
    exit 1
}
if {[catch {exec sha256sum /dev/null}]} {
    puts stderr "stage_digest: sha256sum not found"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tmp [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
    "stage_digest_[pid]"]
file mkdir $tmp

proc digest_lines {tmp tag lines} {
    set path [file join $tmp $tag.txt]
    set handle [open $path w]
    puts -nonewline $handle [join [lsort $lines] \n]
    close $handle
    return [string range [lindex [exec sha256sum $path] 0] 0 15]
}

# Placement
set place {}
foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    lappend place "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Connectivity and lengths
set connect {}
set hpwl 0
foreach net [$block getNets] {
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend connect "[$net getName] [lsort $pins]"
    if {[$net getSigType] ni {POWER GROUND} && [llength $xs] > 1} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set hpwl [expr {$hpwl + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
}

# Routed wires and supply nets, from the DEF's NETS and SPECIALNETS sections
set def_path [file join $tmp stage.def]
write_def $def_path
set handle [open $def_path r]
set section ""
set wires {}
set pins {}
set record ""
while {[gets $handle line] >= 0} {
    if {[regexp {^(PINS|SPECIALNETS|NETS) } $line -> name]} {
        set section $name
        continue
    }
    if {[regexp {^END (PINS|SPECIALNETS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq ""} {
        continue
    }
    append record [string trim $line] " "
    if {[string match "*;" [string trim $line]]} {
        if {$section eq "PINS"} {
            lappend pins $record
        } else {
            lappend wires "$section $record"
        }
        set record ""
    }
}
close $handle

puts [format "digest: cells=%d hpwl_um=%.1f place=%s pins=%s connect=%s wires=%s" \
    [llength $place] [expr {$hpwl / $dbu}] \
    [digest_lines $tmp place $place] [digest_lines $tmp pins $pins] \
    [digest_lines $tmp connect $connect] [digest_lines $tmp wires $wires]]
file delete -force $tmp
