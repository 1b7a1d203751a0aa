# Wires of one block decoded and written into another, for the ECO route's splice

# A wire decoded by name (layers, points, vias, rules and patches), to compare wires of two blocks.
proc wire_text {wire} {
    set text {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $::odb::dbWireDecoder_PATH {
                lappend text path [[$decoder getLayer] getName] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend text point {*}[$decoder getPoint]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend text point {*}[$decoder getPoint_ext]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend text via [[$decoder getTechVia] getName]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend text via [[$decoder getVia] getName]
            } \
            $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lappend text patch {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                lappend text rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]
            } \
            default {
                lappend text opcode $opcode
            } \
        ]
    }
    return $text
}


# Write the wire SOURCE of another block into a new wire of NET, a net of this block, by its decoded steps. A
# non-default rule is found again by its name and layer in NET's block, and a block via by its name, since the raw
# copy (dbWire append) keeps the other block's numbering: a net on a rule arrived on the wrong rule that way. Each
# junction is numbered again as the encoder writes it.
proc copy_wire {source net} {
    set block [$net getBlock]
    set steps {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $source
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set step [list $opcode [$decoder getJunctionId]]
        switch $opcode [list \
            $::odb::dbWireDecoder_PATH {
                lappend step [$decoder getLayer] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lappend step [$decoder getJunctionValue] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_SHORT {
                lappend step [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_VWIRE {
                lappend step [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]
            } \
            $::odb::dbWireDecoder_POINT {
                lappend step {*}[$decoder getPoint]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lappend step {*}[$decoder getPoint_ext]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend step [$decoder getTechVia]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend step [[$decoder getVia] getName]
            } \
            $::odb::dbWireDecoder_RECT {
                set at [$decoder getJunctionId]
                lappend step {*}[lmap offset {0 1 2 3} {$source getData [expr {$at + $offset}]}]
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                lappend step [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]
            } \
            default {
                error "copy_wire: opcode $opcode of [[$source getNet] getName] is not copied"
            } \
        ]
        lappend steps $step
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set junctions [dict create]
    set count [llength $steps]
    for {set index 0} {$index < $count} {incr index} {
        set step [lindex $steps $index]
        set opcode [lindex $step 0]
        # a path's rule follows it as a step of its own
        set rule ""
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE] && $index + 1 < $count \
                && [lindex $steps [expr {$index + 1}] 0] == $::odb::dbWireDecoder_RULE} {
            lassign [lindex $steps [expr {$index + 1}]] - - name layer_name
            set ndr [$block findNonDefaultRule $name]
            if {$ndr eq "NULL"} {
                error "copy_wire: no rule $name in the block of [$net getName]"
            }
            set rule [$ndr getLayerRule [[[$block getDataBase] getTech] findLayer $layer_name]]
            if {$rule eq "NULL"} {
                error "copy_wire: rule $name has no layer $layer_name"
            }
            incr index
        }
        switch $opcode [list \
            $::odb::dbWireDecoder_PATH {
                lassign $step - - layer type
                if {$rule eq ""} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            } \
            $::odb::dbWireDecoder_JUNCTION {
                lassign $step - - value type
                set value [dict get $junctions $value]
                if {$rule eq ""} {
                    $encoder newPath $value $type
                } else {
                    $encoder newPath $value $type $rule
                }
            } \
            $::odb::dbWireDecoder_SHORT {
                lassign $step - - value layer type
                set value [dict get $junctions $value]
                if {$rule eq ""} {
                    $encoder newPathShort $value $layer $type
                } else {
                    $encoder newPathShort $value $layer $type $rule
                }
            } \
            $::odb::dbWireDecoder_VWIRE {
                lassign $step - - value layer type
                set value [dict get $junctions $value]
                if {$rule eq ""} {
                    $encoder newPathVirtualWire $value $layer $type
                } else {
                    $encoder newPathVirtualWire $value $layer $type $rule
                }
            } \
            $::odb::dbWireDecoder_POINT {
                lassign $step - id x y
                dict set junctions $id [$encoder addPoint $x $y]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign $step - id x y ext
                dict set junctions $id [$encoder addPoint $x $y $ext]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lassign $step - id via
                dict set junctions $id [$encoder addTechVia $via]
            } \
            $::odb::dbWireDecoder_VIA {
                lassign $step - id name
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "copy_wire: no via $name in the block of [$net getName]"
                }
                dict set junctions $id [$encoder addVia $via]
            } \
            $::odb::dbWireDecoder_RECT {
                lassign $step - - x0 y0 x1 y1
                $encoder addRect $x0 $y0 $x1 $y1
            } \
            $::odb::dbWireDecoder_RULE {
                error "copy_wire: a rule of [[$source getNet] getName] follows no path"
            } \
        ]
    }
    $encoder end
    return $wire
}
