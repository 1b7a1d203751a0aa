# Placement checks

# Fail on an unconstrained endpoint, a reset pin that reaches a port of the other clock, an illegal macro or an
# unconnected supply. Constraints that match nothing already stop the session when they are read.
proc check_placed_design {} {
    set block [ord::get_db_block]

    # check for unconstrained endpoints
    set failures {}
    utl::teeStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints]
    set messages [utl::teeStringEnd]
    if {!$clean} {
        set count "some"
        regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $messages -> count
        lappend failures "$count unconstrained endpoints"
    }

    # A reset pin may reach a port of the other clock only through a register on that clock. The level's settings
    # give each pin with those ports (reset_domains); a path found with or without constraints fails. It is judged
    # in functional mode, with test mode held at 0, since in test mode both pins bypass the synchronizers.
    if {[info exists ::reset_domains]} {
        set test_mode [get_ports -quiet test_mode]
        if {[llength $test_mode]} {
            set_case_analysis 0 $test_mode
        }
        dict for {pin ports} $::reset_domains {
            set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $ports] -unconstrained \
                -group_path_count 10 -endpoint_path_count 1]
            foreach path $paths {
                lappend failures "reset pin $pin reaches [get_full_name [get_property $path endpoint]] without a register"
            }
        }
        if {[llength $test_mode]} {
            unset_case_analysis $test_mode
        }
    }

    # check the macros: fixed, inside the core, on the grid, and clear of each other
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros_placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend failures "macro $name is off the manufacturing grid"
        }
        foreach other $macros_placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macro $name overlaps [$other getName]"
            }
        }
        lappend macros_placed $inst
    }

    # Check that every supply pin is on its net. Cells are not on rows yet, so the grid check leaves them out.
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "SUPPLY unconnected: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected} {
        lappend failures "$unconnected supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend failures "supply grid $net: $message"
        }
    }

    foreach failure $failures {
        puts "CHECK FAILED: $failure"
    }
    if {[llength $failures]} {
        error "[llength $failures] placement checks failed"
    }
    puts "CHECK placement: endpoints, macros and supplies clean"
}
