# Cluster clock spine and trees
source flow/corners.tcl
source flow/settings/$level/floorplan.tcl
source flow/settings/$level/place.tcl
source flow/settings/$level/cts.tcl
source flow/fences.tcl
source flow/clock.tcl
load_database 3_place.odb
read_constraints constraints/$level.flow.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
set_dont_use $place_dont_use
set_wire_rc -clock {*}$clock_wire_rc
set cells_before [llength [$block getInsts]]

# Spread the repeater chains that cross the engines over the strip's height (flow/crossing_lanes.tcl), and legalize
# them in their fences before the trees are built.
source flow/crossing_lanes.tcl
place_crossing_lanes
detailed_placement
check_placement -verbose

# Read the engine's clock latency from its slow-corner view: the mean of its shortest and longest clock tree paths.
proc clock_tree_path {file type} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "timing_type : $type;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
        error "$file has no $type arc"
    }
    return $value
}
set engine_view [lindex $block_libs 0]
set engine_latency [expr {([clock_tree_path $engine_view min_clock_tree_path] + \
    [clock_tree_path $engine_view max_clock_tree_path]) / 2.0}]
puts [format "CTS engine clock latency %.1f ps in %s" $engine_latency $engine_view]

# Find the spans from west to east: the dispatch span with channel 0, channels 1 to 7, and the collector.
set spans {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend spans [list [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set spans [lsort -real -index 1 $spans]
if {[llength $spans] != $engines + 1} {
    error "found [llength $spans] spans, expected [expr {$engines + 1}]"
}
proc span_center {index} {
    lassign [lindex $::spans $index] name x0 x1
    return [expr {($x0 + $x1) / 2.0}]
}

# Sort the core clock's sinks into branches: the west end, channels 0 to 7 and the east end. A sink belongs to the
# branch of its unit, or else to the nearest span's.
proc branch_of {inst} {
    set name [$inst getName]
    if {[regexp {^u_channel(\d+)\.} $name -> k]} {
        return $k
    }
    foreach pattern $::west_units {
        if {[string match $pattern $name]} {
            return west
        }
    }
    foreach pattern $::east_units {
        if {[string match $pattern $name]} {
            return east
        }
    }
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    set best 0
    for {set index 1} {$index < [llength $::spans]} {incr index} {
        if {abs([span_center $index] - $x) < abs([span_center $best] - $x)} {
            set best $index
        }
    }
    return [expr {$best == 0 ? "west" : ($best == $::engines ? "east" : $best)}]
}

set clock_net [[$block findBTerm core_clk] getNet]
set engine_pins {}
set branches [concat west [lsearch -all [lrange $spans 0 end-1] *] east]
foreach branch $branches {
    dict set gates $branch {}
    dict set registers $branch {}
}
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        regexp {^u_engine(\d+)$} [$inst getName] -> k
        dict set engine_pins $k $iterm
    } elseif {[string match ICG* [$master getName]]} {
        dict lappend gates [branch_of $inst] $iterm
    } else {
        dict lappend registers [branch_of $inst] $iterm
    }
    $iterm disconnect
}
if {[dict size $engine_pins] != $engines} {
    error "found [dict size $engine_pins] engine clock pins on core_clk"
}

# The registers behind each clock gate, which form a group of their own.
set gated {}
dict for {branch iterms} $gates {
    foreach iterm $iterms {
        set sinks {}
        foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend sinks $load
            }
        }
        dict set gated $iterm $sinks
    }
}

# Create a clock buffer at a place and connect it; new cells join the fence of the span where they stand.
proc clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $net
}

# Build the spine at the height of the engines' clock pins: a buffer at the pin, then one in each span from west
# to east, each driving the next.
set spine_y [ord::dbu_to_microns [[[lindex [dict values $engine_pins] 0] getBBox] yMin]]
set pin_box [[$block findBTerm core_clk] getBBox]
set feed [clock_buffer spine_pin $spine_buffer $clock_net [expr {[ord::dbu_to_microns [$pin_box xMax]] + 1.0}] \
    [ord::dbu_to_microns [$pin_box yMin]]]
set spine {}
for {set index 0} {$index <= $engines} {incr index} {
    set feed [clock_buffer spine_$index $spine_buffer $feed [span_center $index] $spine_y]
    lappend spine $feed
}

# Tap the spine: channel k's tap drives engine k's clock pin and the channel's branch, and each end has a branch
# straight from the spine. Each branch root drives the branch's clock gates and a second root for its registers
# that no gate clocks, so that each group can be delayed on its own.
set tap_entries {}
set branch_entries {}
set register_entries {}
set tree_nets {}
proc branch_roots {branch input x y} {
    set gate_net [clock_buffer branch_$branch $::branch_buffer $input $x $y]
    foreach iterm [dict get $::gates $branch] {
        $iterm connect $gate_net
    }
    set register_net [clock_buffer registers_$branch $::branch_buffer $gate_net $x $y]
    foreach iterm [dict get $::registers $branch] {
        $iterm connect $register_net
    }
    dict set ::branch_entries $branch [[$::block findInst branch_$branch] findITerm A]
    dict set ::register_entries $branch [[$::block findInst registers_$branch] findITerm A]
    lappend ::tree_nets [$gate_net getName] [$register_net getName]
}
# Fold the spine: the spans west of the middle take their taps from a return spine of the same buffers and hops,
# which runs back west from the middle, so that every span's clock passes at least as many hops as the middle's and
# the west end passes as many as the east end. The dispatch's port registers stand at the west end, and the mean
# arrival over all registers lies at the east end, where the data FIFO holds most of them. With the taps straight
# on the spine and the west end padded with delay buffers, that end met the mean at SS alone: wire delay does not
# scale with the corner, so at FF it came about 120 ps early.
# The return spine runs at its own height, so that its M6 wires do not take the spine's tracks among the engines'
# pins, where the wires that cross the engines leave little room.
set feeds [lrange $spine $return_hops end]
set feed [lindex $spine $return_hops]
set return_y [expr {$spine_y + $return_offset}]
for {set index [expr {$return_hops - 1}]} {$index >= 0} {incr index -1} {
    set feed [clock_buffer return_$index $spine_buffer $feed [span_center $index] $return_y]
    set feeds [linsert $feeds 0 $feed]
}
branch_roots west [lindex $feeds 0] [span_center 0] $spine_y
for {set k 0} {$k < $engines} {incr k} {
    set x [expr {$k == 0 ? [span_center 0] : [span_center $k]}]
    set tap_net [clock_buffer tap_$k $tap_buffer [lindex $feeds $k] $x $spine_y]
    [dict get $engine_pins $k] connect $tap_net
    dict set tap_entries $k [[$block findInst tap_$k] findITerm A]
    branch_roots $k $tap_net $x [expr {$spine_y - 1.0}]
}
branch_roots east [lindex $spine end] [span_center $engines] $spine_y
join_fences
global_connect

# Build the trees below the branch roots and the clock gates, and the fabric clock's tree whole. Listed nets alone
# get a tree, so every gated net is listed. The list goes in as plain text, without Tcl's braces.
set fabric_net [[$block findBTerm fabric_clk] getNet]
lappend tree_nets [$fabric_net getName]
foreach iterm [$fabric_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
dict for {gate sinks} $gated {
    lappend tree_nets [[[[$gate getInst] findITerm GCLK] getNet] getName]
}
foreach name $tree_nets {
    if {[$block findNet $name] eq "NULL"} {
        error "clock net $name not found"
    }
}
configure_cts_characterization -max_slew $clock_slew_target
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets [join $tree_nets " "]
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        $net setSigType CLOCK
    }
}
join_fences
global_connect
estimate_parasitics -placement

# Delay the entries of a set of groups until each group's mean arrival comes to its target. A first pass adds one
# buffer, which measures its delay there, and later passes add as many as come nearest to the target.
proc balance {label groups targets} {
    set steps {}
    set added {}
    set previous {}
    for {set pass 1} {$pass <= $::balance_passes} {incr pass} {
        set means [dict map {entry sinks} $groups {mean_arrival $sinks}]
        dict for {entry count} $added {
            dict set steps $entry [expr {max(1.0, ([dict get $means $entry] - [dict get $previous $entry]) / $count)}]
        }
        set counts {}
        set worst 0.0
        dict for {entry mean} $means {
            set gap [expr {[dict get $targets $entry] - $mean}]
            set worst [expr {max($worst, abs($gap))}]
            if {[dict exists $steps $entry]} {
                set count [expr {round($gap / [dict get $steps $entry])}]
            } else {
                set count [expr {$gap > $::clock_delay_step / 2 ? 1 : 0}]
            }
            if {$count > 0} {
                dict set counts $entry $count
            }
        }
        puts [format "CTS %s pass %d: %d groups, worst gap %.1f ps, %d groups early" $label $pass \
            [dict size $groups] $worst [dict size $counts]]
        if {![dict size $counts]} break
        set previous $means
        set added $counts
        dict for {entry count} $counts {
            for {set i 0} {$i < $count} {incr i} {
                insert_delay_buffer $entry $::clock_delay_buffer
                incr ::delay_buffers
            }
        }
        estimate_parasitics -placement
    }
}
set delay_buffers 0

# Balance the taps: every engine clock pin gets the arrival of the latest.
set groups {}
dict for {k entry} $tap_entries {
    dict set groups $entry [list [dict get $engine_pins $k]]
}
set engine_arrival [tcl::mathfunc::max {*}[lmap {entry sinks} $groups {mean_arrival $sinks}]]
balance taps $groups [dict map {entry sinks} $groups {set engine_arrival}]
set engine_arrival [tcl::mathfunc::max {*}[lmap {entry sinks} $groups {mean_arrival $sinks}]]

# Delay each branch so that its latest group of registers meets the engines' registers, then each group to them.
set target [expr {$engine_arrival + $engine_latency}]
puts [format "CTS engine clock pins at %.1f ps, register target %.1f ps" $engine_arrival $target]
proc branch_groups {branch} {
    set groups {}
    set registers [dict get $::registers $branch]
    if {[llength $registers]} {
        dict set groups [dict get $::register_entries $branch] $registers
    }
    foreach gate [dict get $::gates $branch] {
        dict set groups $gate [dict get $::gated $gate]
    }
    return $groups
}
set groups {}
dict for {branch entry} $branch_entries {
    set latest {}
    set latest_mean -1e9
    dict for {group sinks} [branch_groups $branch] {
        set mean [mean_arrival $sinks]
        if {$mean > $latest_mean} {
            set latest $sinks
            set latest_mean $mean
        }
    }
    dict set groups $entry $latest
}
balance branches $groups [dict map {entry sinks} $groups {set target}]
set groups {}
foreach branch $branches {
    set groups [dict merge $groups [branch_groups $branch]]
}
balance groups $groups [dict map {entry sinks} $groups {set target}]
puts "CTS $delay_buffers delay buffers added in balancing"
join_fences

# Time against the built tree: the port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints constraints/$level.flow.sdc
report_clock_slew core_clk 60
report_clock_slew fabric_clk 60
puts [format "RESULT clock tree setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# repair setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_args
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
# Hold repair may use the kit's delay cells, which placement keeps out and the resizer's buffer pruning drops.
unset_dont_use $hold_cells
set_opt_config -disable_buffer_pruning true
repair_timing -hold -hold_margin $hold_margin
reset_opt_config
set_dont_use $hold_cells
set hold_buffers [expr {[llength [$block getInsts]] - $cells_setup}]
global_connect

# legalize
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $out/4_cts.odb

# report the arrival at each tap, at the engine clock pins and at each branch's registers
set file [open $out/4_cts.taps.rpt w]
foreach corner $corners {
    foreach k [dict keys $tap_entries] {
        set tap [get_pins tap_$k/Y]
        set pin [get_pins u_engine$k/core_clk]
        puts $file [format "%s tap %d: %.1f ps at the tap, %.1f ps at u_engine%d/core_clk" $corner $k \
            [get_property $tap arrival_max_rise] [get_property $pin arrival_max_rise] $k]
    }
}
foreach branch $branches {
    dict for {entry sinks} [branch_groups $branch] {
        puts $file [format "branch %s, group at %s: %d registers, mean arrival %.1f ps (target %.1f ps)" $branch \
            [[$entry getInst] getName] [llength $sinks] [mean_arrival $sinks] $target]
    }
}
close $file
report_clock_arrivals
report_clock_slew core_clk 60
report_clock_slew fabric_clk 60
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $out/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/4_cts.hold.rpt
puts [format "RESULT clock tree: %d cells added, %d of them in hold repair" \
    [expr {[llength [$block getInsts]] - $cells_before}] $hold_buffers]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "RESULT %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
