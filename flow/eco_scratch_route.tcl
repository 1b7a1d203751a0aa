# ECO scratch route
source flow/droute.tcl
source flow/eco_route_setup.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# read the kit, the macros and the edited layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $out/$route_stage.in.def
set block [ord::get_db_block]

# Read the nets to route, and take the wires off those that have them.
set routed_nets [dict create]
set file [open $out/$route_stage.nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in $route_stage.in.def"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set routed_nets $name 1
}
close $file

# Copy a net's wire into special wires of the net, patches included, and drop the wire.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set boxes 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                    NONE
            }
            incr boxes
        }
    }

    # The path iterator skips the router's patches. Each one is an offset box around the last point, on the
    # decoder's current layer, and its four offsets stand in the raw wire from the patch's own index on.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            set index [$decoder getJunctionId]
            if {([$wire getOpcode $index] & 0x1f) != 14} {
                error "patch of [$net getName] not found at its index $index"
            }
            lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x_low y_low x_high y_high
            odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x_low}] [expr {$y + $y_low}] \
                [expr {$x + $x_high}] [expr {$y + $y_high}] NONE
            incr boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $boxes
}

# Hold every other routed net as special wires, which the router keeps as fixed metal of that net.
set held 0
set held_boxes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $routed_nets [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    incr held_boxes [hold_net $net]
    incr held
}
puts "RESULT $route_stage scratch: $held routed nets held as $held_boxes special boxes"

# give the nets to route their guides from the edited database
set file [open $out/$route_stage.guides.txt]
set guides 0
set tech [[ord::get_db] getTech]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name layer via_layer x_min y_min x_max y_max congested to_term jumper
    set net [$block findNet $name]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
    incr guides
}
close $file
puts "RESULT $route_stage scratch: $guides guides of [dict size $routed_nets] nets to route"

# route them
set_routing_layers -signal $signal_routing_layers -clock $clock_routing_layers
route_in_detail ${route_stage}_scratch $route_eco_end_iteration
write_def $out/$route_stage.scratch.def
