# Slew ECO on the routed database
source flow/corners.tcl
source flow/settings/$level/route.tcl
source flow/settings/$level/eco.tcl
load_database 5_eco.odb
set block [ord::get_db_block]

# Extract in a session of its own, since extraction here would drop the router's patches from the database.
proc extract_and_read {database spef} {
    exec env LEVEL=$::level EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner $::corners {
        read_spef -corner $corner $::out/$spef
    }
    sta::delays_invalid
}
extract_and_read 5_eco.odb 5_slew.before.spef
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc

# Return {slew pin} pairs of the data pins above a slew, worst first, after writing them to a report. The slow corner
# gives every pin's worst slew.
proc data_slews {threshold report} {
    set_max_transition $threshold [current_design]
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set found {}
    foreach line $lines {
        if {[string match "*VIOLATED*" $line]} {
            lappend found [list [lindex $line 2] [lindex $line 0]]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

# Return {slew pin} pairs of the register clock pins above a slew, worst first.
proc clock_slews {threshold} {
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $threshold} {
            lappend found [list $slew [get_full_name $pin]]
        }
    }
    return [lsort -real -decreasing -index 0 $found]
}

proc report_corners {title} {
    sta::delays_invalid
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "RESULT %s %s setup WNS %.1f ps, hold WNS %.1f ps" $title $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# a pin by its full name, whose brackets are literal
proc sta_pin {name} {
    return [get_pins [string map {[ {\[} ] {\]}} $name]]
}
proc db_pin {name} {
    set pin [sta_pin $name]
    return [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
}

proc center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# List the targets before any change.
report_corners "before slew ECO"
set data_pins [data_slews $eco_slew_threshold $out/5_slew.before.rpt]
set clock_pins [clock_slews $eco_clock_slew_threshold]
foreach entry $data_pins {
    puts [format "SLEW ECO target %s: %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry $clock_pins {
    puts [format "SLEW ECO target %s: %.1f ps (clock)" [lindex $entry 1] [lindex $entry 0]]
}
puts "RESULT slew ECO before: [llength $data_pins] data pins above $eco_slew_threshold ps,\
    [llength $clock_pins] register clock pins above $eco_clock_slew_threshold ps"

# Macro outlines widened by the clearance, in um
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $eco_macro_clearance}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $eco_macro_clearance}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $eco_macro_clearance}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $eco_macro_clearance}]]
    }
}
proc over_macro {point} {
    lassign $point x y
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# the point at a fraction of the way along an L-shaped path, upright leg first or level leg first
proc along {from to fraction upright_first} {
    lassign $from x0 y0
    lassign $to x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {$fraction * (abs($dx) + abs($dy))}]
    if {$upright_first} {
        if {$length <= abs($dy)} {
            return [list $x0 [expr {$y0 + ($dy < 0 ? -$length : $length)}]]
        }
        set rest [expr {$length - abs($dy)}]
        return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
    }
    if {$length <= abs($dx)} {
        return [list [expr {$x0 + ($dx < 0 ? -$length : $length)}] $y0]
    }
    set rest [expr {$length - abs($dx)}]
    return [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
}

# Take the point nearest the middle of the wire, on either L-shaped path, that lies clear of every macro. The wire
# from a channel driver runs up the channel first, so that path is tried first.
proc buffer_location {from to} {
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
        foreach upright_first {1 0} {
            set point [along $from $to $fraction $upright_first]
            if {![over_macro $point]} {
                return $point
            }
        }
    }
    return ""
}

# Lock every placed cell, so that only moved registers and new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# Move a register between its clock leaf and its data driver where they lie close together, since that shortens
# both wires. Collect every other pin by net, for a buffer.
set moved {}
set targets {}
set buffered [dict create]
foreach entry [concat $clock_pins $data_pins] {
    set name [lindex $entry 1]
    set iterm [db_pin $name]
    set inst [$iterm getInst]
    if {[lsearch -exact $moved $inst] >= 0} continue
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    set data [$inst findITerm D]
    if {[string match SDF* [$master getName]] && $clock ne "NULL" && $data ne "NULL"} {
        set leaf [[$clock getNet] getFirstOutput]
        set driver [[$data getNet] getFirstOutput]
        if {$leaf ne "NULL" && $driver ne "NULL" && [distance [center $leaf] [center $driver]] <= $eco_move_span} {
            lassign [center $leaf] x0 y0
            lassign [center $driver] x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set width [ord::dbu_to_microns [$master getWidth]]
            set height [ord::dbu_to_microns [$master getHeight]]
            $inst setPlacementStatus PLACED
            $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu [expr {$y - $height / 2}]]
            lappend moved $inst
            lappend targets [list $x $y]
            puts [format "SLEW ECO %s: register moved toward (%.2f, %.2f), between leaf %s and driver %s" \
                $name $x $y [[$leaf getInst] getName] [[$driver getInst] getName]]
            continue
        }
    }
    dict lappend buffered [[$iterm getNet] getName] $name
}

# Put a buffer part way along each remaining net, driving its listed pins.
unset_dont_use $eco_buffer_cell
set buffer_master [lindex [get_lib_cells */$eco_buffer_cell] 0]
set added {}
dict for {net_name pins} $buffered {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "SLEW ECO $net_name: left, no driving cell"
        continue
    }
    set points [lmap pin $pins {center [db_pin $pin]}]
    set loads [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set location [buffer_location [center $driver] $loads]
    if {$location eq ""} {
        puts "SLEW ECO $net_name: left, no point clear of the macros"
        continue
    }
    # insert_buffer appends a number to both names.
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [lmap pin $pins {sta_pin $pin}] \
        -buffer_name slew_eco_ -net_name slew_eco_net_ -location $location]
    lappend added [sta::sta_to_db_inst $buffer]
    lappend targets $location
    puts [format "SLEW ECO %s: %s %s at (%.2f, %.2f) drives %s, %.1f um from %s" $net_name \
        [get_full_name $buffer] $eco_buffer_cell {*}$location [join $pins " "] [distance [center $driver] $location] \
        [[$driver getInst] getName]]
}
puts "RESULT slew ECO: [llength $moved] registers moved, [llength $added] buffers inserted"

# Legalize the moved and new cells alone, and report how far each landed from its target.
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [concat $moved $added] target $targets {
    set box [$inst getBBox]
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    puts [format "SLEW ECO placed %s at (%.2f, %.2f), %.2f um from its target" [$inst getName] $x $y \
        [distance [list $x $y] $target]]
}

# Take the wires off every net of a moved or new cell, and route those nets again.
set rerouted {}
foreach inst [concat $moved $added] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
    }
}

# Take the wires off every other net that has M1 or M2 metal, or a via to them, over a moved or new cell or within
# the clearance of it. The router keeps an untouched net's wires, and such a wire beside a new cell's pins stayed
# a spacing marker through the first two iterations.
set clearance [ord::microns_to_dbu $eco_wire_clearance]
set boxes {}
foreach inst [concat $moved $added] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set neighbours {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    $paths begin $wire
    while {!$near && [$paths getNextPath $path]} {
        while {!$near && [$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
            if {[$layer getName] ni {M1 M2}} continue
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set near 1
                    break
                }
            }
        }
    }
    if {$near} {
        odb::dbWire_destroy $wire
        lappend neighbours [$net getName]
        lappend rerouted [$net getName]
    }
}
puts "RESULT slew ECO: [llength $neighbours] more nets with wires over the moved and new cells taken off"
set rerouted [lsort -unique $rerouted]
global_route -end_incremental
global_connect
check_placement -verbose
puts "RESULT slew ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $rerouted] nets rerouted"
write_db $out/5_slew.placed.odb
set file [open $out/5_slew.placed.nets.txt w]
puts $file [join $rerouted "\n"]
close $file
