# Session setup with corners
set level $::env(LEVEL)
source flow/settings/$level/design.tcl
set out build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 6

# read the slow and fast corners, or the one that CORNER names
# The kit's Liberty has output timing groups that OpenSTA ignores.
suppress_message STA 1212
if {![info exists ::view_suffix]} {
    set ::view_suffix ""
}
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner \
                [lindex [lsort [glob build/kit/lib/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib]] 0]
        }
    }
    # The macros have a typical view alone, which their constraints derate by 10% at every corner.
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    # hardened blocks, by their view at this corner (of the stage that the level's settings name)
    foreach name $blocks {
        read_liberty -corner $corner build/$name/${name}${::view_suffix}_$corner.lib
    }
}

# Read a database with the kit's layer resistance and capacitance.
proc load_database {design} {
    read_db $::out/$design
    source $::platform/setRC.tcl
}

# Read constraints, and report every constraint that matches nothing. Once the tree is built, read them after the
# parasitics, since the port budgets count from the registers' mean clock arrival.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched} {
        error "$unmatched constraints in $sdc match nothing"
    }
}

# Report the worst slew on the pins of a clock's tree, gates and sinks included, in ps.
proc report_clock_slew {port limit} {
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set visited {}
    set slews {}
    set sinks {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            lappend slews [list $slew $name]
            if {[$iterm isOutputSignal]} continue
            if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
                lappend sinks $slew
            }
            foreach output {Y GCLK} {
                set next [$inst findITerm $output]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend pending [$next getNet]
                }
            }
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $limit} {
            incr over
        }
    }
    foreach entry [lrange $slews 0 4] {
        puts [format "CLOCK SLEW %6.1f ps  %s" {*}$entry]
    }
    puts [format "RESULT clock slew: worst %.1f ps over %d pins, %d above %.0f ps, worst at a register or macro %.1f ps" \
        [lindex $slews 0 0] [llength $slews] $over $limit [tcl::mathfunc::max {*}$sinks]]
}

# Report the latest clock arrival at the register and macro clock pins: least, mean and greatest, in ps.
proc report_clock_arrivals {} {
    set registers {}
    set macros {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match ICG* $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        # Registers behind a clock gate whose test enable is held at 1 get no clock edge in OpenSTA.
        if {abs($arrival) > 1e6} continue
        if {[string match fake* $cell]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    foreach {kind arrivals} [list registers $registers macros $macros] {
        if {![llength $arrivals]} continue
        puts [format "RESULT clock arrival at %d %s: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            [llength $arrivals] $kind [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
}
