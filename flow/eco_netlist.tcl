# Gate-level edits for the revision B changes
#
# The changes find what they join by register and port name alone, since the gates and nets of a routed database get
# new names in every build. Every net whose pins change is listed in eco_touched, every cell that the change adds or
# takes from the spares in eco_added and eco_spares_used.
set eco_touched {}
set eco_added {}
set eco_spares_used {}
set eco_removed {}

# an instance by its netlist name, with or without the database's escaped brackets
proc eco_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "ECO: no instance $name in the database"
}

proc eco_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: pin $pin of [$inst getName] is not connected"
    }
    return [$iterm getNet]
}

proc eco_touch {net} {
    if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
        lappend ::eco_touched $net
    }
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [[$inst getMaster] getName] has no pin $pin"
    }
    eco_touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    eco_touch $net
}

# The scan flip-flops of the kit have an inverted output alone, so a register's value is read as the inverse of QN.
proc eco_inverted {register} {
    return [eco_net_of [eco_inst $register] QN]
}

# A register's true value: the output of an inverter already on its QN net, else of a new one.
proc eco_true {register name} {
    foreach iterm [[eco_inverted $register] getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [eco_net_of $inst Y]
        }
    }
    return [eco_gate INVx2_ASAP7_75t_R $name [list A [eco_inverted $register]]]
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists already"
    }
    eco_touch $net
    return $net
}

# Take a free spare of the master nearest to the cells that drive its inputs, or add a new cell, join its inputs
# (a list of pin and net) and return its output net, a new one unless given. Inputs that the list leaves out stay
# tied low on a spare.
proc eco_gate {master name inputs {output ""}} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    set count 0
    foreach {pin net} $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] dx dy
                incr x $dx
                incr y $dy
                incr count
            }
        }
    }
    set x [expr {$count ? $x / $count : 0}]
    set y [expr {$count ? $y / $count : 0}]
    set inst ""
    set best ""
    foreach spare [$block getInsts] {
        if {![string match spare_* [$spare getName]] || [[$spare getMaster] getName] ne $master} continue
        if {[lsearch -exact $::eco_spares_used $spare] >= 0} continue
        lassign [$spare getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set inst $spare
        }
    }
    if {$inst ne ""} {
        lappend ::eco_spares_used $inst
        puts "ECO $name: spare [$inst getName] ($master)"
    } else {
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL"} {
            error "ECO: no master $master"
        }
        set inst [odb::dbInst_create $block $db_master eco_${name}_gate]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $inputs [[$iterm getMTerm] getName]]} {
                error "ECO: input [[$iterm getMTerm] getName] of the new cell eco_${name}_gate is left open"
            }
        }
        $inst setLocation $x $y
        lappend ::eco_added $inst
        puts "ECO $name: new $master"
    }
    foreach {pin net} $inputs {
        eco_connect $inst $pin $net
    }
    if {$output eq ""} {
        set output [eco_new_net eco_$name]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            eco_connect $inst [[$iterm getMTerm] getName] $output
        }
    }
    return $output
}

# Move every load of a net to another net, leaving scan inputs on the old one, so that the edit changes the function
# and the chains shift as before. A repeater that feeds scan inputs alone stays too. A buffer that feeds both keeps
# its scan inputs, and its other loads move to a repeater of its size on the new net.
proc eco_load_kind {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return logic
    }
    set kinds [lsort -unique [lmap load [[eco_net_of $inst Y] getITerms] {
        expr {[$load isOutputSignal] ? [continue] : [eco_load_kind $load]}
    }]]
    return [expr {[llength $kinds] == 1 ? $kinds : "mixed"}]
}

proc eco_move_loads {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} continue
        switch [eco_load_kind $iterm] {
            logic {
                eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to
                incr moved
            }
            mixed {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    error "ECO: inverter [$inst getName] feeds scan inputs and logic alike"
                }
                # the new net gets a repeater of the same size for those loads, so that the new driver sees
                # the load that the old one drove through the repeater
                set master [[$inst getMaster] getName]
                set repeated [eco_gate $master [$inst getName]_logic [list A $to]]
                puts "ECO [$inst getName]: repeater keeps its scan loads, its other loads move to [$repeated getName] ($master on [$to getName])"
                eco_move_loads [eco_net_of $inst Y] $repeated
                incr moved
            }
        }
    }
    if {$moved == 0} {
        error "ECO: net [$from getName] has no functional load to move"
    }
    return $moved
}

# the clock gate that a clock net lies behind, through buffers and inverters, or an empty string
proc eco_clock_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
            error "ECO: clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        set net [eco_net_of $inst A]
    }
    return ""
}

# Add scan flip-flops of the master of a nearby register, on that register's clock-tree leaf net and scan enable,
# and stitch them into its chain just ahead of it. The leaf must lie behind the given clock gate, or behind none.
# Return the new flip-flops.
proc eco_flops {names anchor_name gate} {
    set block [ord::get_db_block]
    set anchor [eco_inst $anchor_name]
    set clock_leaf [eco_net_of $anchor CLK]
    set behind [eco_clock_gate $clock_leaf]
    if {$behind ne $gate} {
        error "ECO: the clock of $anchor_name lies behind gate '$behind', not '$gate'"
    }
    set enable [eco_net_of $anchor SE]
    set scan_input [eco_net_of $anchor SI]
    lassign [$anchor getLocation] x y
    set flops {}
    foreach name $names {
        set inst [odb::dbInst_create $block [$anchor getMaster] $name]
        if {$inst eq "NULL"} {
            error "ECO: instance $name exists already"
        }
        $inst setLocation $x $y
        lappend ::eco_added $inst
        eco_connect $inst CLK $clock_leaf
        eco_connect $inst SE $enable
        eco_connect $inst SI $scan_input
        set output [eco_new_net "[string map {\\ {} . _ [ _ ] _} $name]_qn"]
        eco_connect $inst QN $output
        set scan_input $output
        lappend flops $inst
        puts "ECO $name: new [[$anchor getMaster] getName] on clock net [$clock_leaf getName], ahead of [$anchor getName] in its chain"
    }
    eco_connect $anchor SI $scan_input
    return $flops
}

# Drive an output port from a new net through its port buffer, and take out the cells that then drive nothing.
proc eco_drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO: no port $port"
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "ECO: port $port has no port buffer"
    }
    set old [eco_net_of [$driver getInst] A]
    eco_connect [$driver getInst] A $net
    eco_remove_dead $old
}

proc eco_remove_dead {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        puts "ECO removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
        lappend ::eco_removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                eco_touch $input
                eco_remove_dead $input
            }
        }
    }
    set index [lsearch -exact $::eco_touched $net]
    if {$index >= 0} {
        set ::eco_touched [lreplace $::eco_touched $index $index]
    }
    odb::dbNet_destroy $net
}
