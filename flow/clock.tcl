# Clock tree helpers

# Insert a clock buffer in front of some loads of a net and mark its new net as a clock net. insert_buffer appends
# a number to the names that it is given.
proc insert_clock_buffer {net loads master name x y} {
    set options [list -buffer_cell $master -net $net -buffer_name $name -net_name clknet_$name -location [list $x $y]]
    if {[llength $loads]} {
        lappend options -load_pins $loads
    }
    set inst [[ord::get_db_block] findInst [get_full_name [insert_buffer {*}$options]]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    return $inst
}

# Insert a clock buffer halfway between a load pin and its driver, to split the wire rather than add one.
proc insert_delay_buffer {entry master} {
    set inst [$entry getInst]
    lassign [$inst getLocation] x y
    lassign [[[[$entry getNet] getFirstOutput] getInst] getLocation] driver_x driver_y
    insert_clock_buffer [[$entry getNet] getName] [get_pins "[$inst getName]/[[$entry getMTerm] getName]"] \
        $master clkdly [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] \
        [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]
}

# The mean latest arrival of a group of pins, in ps.
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}
