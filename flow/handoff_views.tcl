# Hand-off timing model of one corner
# CORNER names the corner, one a session. The constraints are the flow's, as for the level's own views, so the
# model holds the shift paths too.
source flow/corners.tcl
set corner $::env(CORNER)
set views_without_clock_driver 1
load_database 6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/$level.flow.sdc

# The latest arrival at the first load of each clock port, in ps
proc clock_port_arrivals {} {
    set arrivals {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] {
            set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
            set load [lindex [$net getITerms] 0]
            set load_pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            dict set arrivals [get_full_name $pin] [get_property $load_pin arrival_max_rise]
        }
    }
    return $arrivals
}

# Take the driving cell off every clock port, because write_timing_model counts it into every arc, and the
# cluster's constraints set it in every session. OpenSTA has no command that removes one; a null cell does.
set before [clock_port_arrivals]
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        sta::set_drive_cell_cmd NULL NULL [get_ports [get_full_name $pin]] NULL 0 0 NULL rise_fall all
    }
}
set after [clock_port_arrivals]
dict for {port arrival} $after {
    puts [format "HANDOFF %s: first clock load at %.1f ps before the driving cell is taken off, %.1f ps after" $port \
        [dict get $before $port] $arrival]
    if {$arrival > [dict get $before $port]} {
        error "the clock arrival behind $port grew when its driving cell was taken off"
    }
}

# write the model
write_timing_model -library_name ${top}_$corner -cell_name $top $out/handoff_$corner.lib
puts "HANDOFF timing model at $corner written to $out/handoff_$corner.lib"
