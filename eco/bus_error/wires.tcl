# ----------------------------------------------------------------------------
# wires.tcl : layers that a net's routing uses
# ----------------------------------------------------------------------------

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode in $paths} {
            lappend layers [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        }
    }
    return [lsort -unique $layers]
}
