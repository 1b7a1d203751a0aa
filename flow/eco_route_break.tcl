# Damaged revision B routes
set tech [$db getTech]
set damage $::env(ECO_ROUTE_BREAK)

# the routed net with the most pins
set victim {}
dict for {name _} $routed_nets {
    set net [$block findNet $name]
    if {$victim eq {} || [llength [$net getITerms]] > [llength [$victim getITerms]]} {
        set victim $net
    }
}

if {$damage eq "held"} {
    # add a 0.1 um stub to the first held net on one of the victim's cells
    set held {}
    foreach iterm [$victim getITerms] {
        foreach other [[$iterm getInst] getITerms] {
            set net [$other getNet]
            if {$net eq "NULL" || [dict exists $routed_nets [$net getName]] || [$net getWire] eq "NULL"} continue
            set held $net
            break
        }
        if {$held ne {}} break
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$held getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_POINT} {}
    set layer [$decoder getLayer]
    lassign [$decoder getPoint] x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$held getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 100}] $y
    $encoder end
    puts "BREAK held: a stub on [$layer getName] at ($x, $y) added to [$held getName]"
} elseif {$damage eq "open"} {
    # Write the victim's wire again without its first via from M1, as if the router had missed one pin.
    set wire [$victim getWire]
    set paths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $opcode [list \
            $::odb::dbWireDecoder_PATH {
                lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
            } \
            $::odb::dbWireDecoder_POINT {
                lset paths end end+1 [list point {*}[$decoder getPoint]]
            } \
            $::odb::dbWireDecoder_POINT_EXT {
                lset paths end end+1 [list point {*}[$decoder getPoint_ext]]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lset paths end end+1 [list via [$decoder getTechVia]]
            } \
            $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lset paths end end+1 [list patch {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
            } \
            default {
                error "BREAK open: opcode $opcode of [$victim getName] is not replayed"
            } \
        ]
    }
    set dropped -1
    for {set index 0} {$index < [llength $paths]} {incr index} {
        set step [lsearch -index 0 [lindex $paths $index] via]
        if {$step >= 0 && [[lindex $paths $index $step 1] getName] eq "VIA12"} {
            set dropped $index
            break
        }
    }
    odb::dbWire_destroy $wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $victim]
    foreach path [lreplace $paths $dropped $dropped] {
        foreach step $path {
            set arguments [lassign $step kind]
            switch $kind {
                path {$encoder newPath {*}$arguments}
                point {$encoder addPoint {*}$arguments}
                via {$encoder addTechVia {*}$arguments}
                patch {$encoder addRect {*}$arguments}
            }
        }
    }
    $encoder end
    puts "BREAK open: [$victim getName] written again without path $dropped of [llength $paths], a VIA12"
} else {
    error "unknown damage $damage"
}
