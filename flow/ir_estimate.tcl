# Static drop estimate on a placed database, to judge a power grid before routing
# IR_DATABASE names the database (a stage's .odb in the level's build folder). Each cell's power comes from the
# flow's constraints at the slow corner with the tool's default activity, each hardened block's from the level's
# drop estimate settings (flow/settings/LEVEL/ir.tcl), and the grid is fed over all its top
# straps, so the figures compare one grid with another on the same placement; they are not sign-off's figures,
# which come from the workload's activity on the routed layout.
source flow/open.tcl
source flow/settings/$level/ir.tcl
set database $::env(IR_DATABASE)
load_design $database
set ::clock_tree_built 1
set stage [file rootname $database]
set supply 0.7
set block [ord::get_db_block]

# the hardened blocks' power, which no Liberty view here gives
set blocks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $ir_block_power $master]} {
        error "no power is set for [$inst getName] ($master) in flow/settings/$level/ir.tcl"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $ir_block_power $master]
    incr blocks
}
puts "IR $blocks hardened blocks given their power"

set results {}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
    set csv $out/$stage.ir_$net.csv
    file delete $csv
    analyze_power_grid -net $net -voltage_file $csv
    if {![file exists $csv]} {
        error "the drop analysis of $net wrote no $csv"
    }
    # the worst node of a cell, and the worst cells by channel span
    set file [open $csv]
    gets $file
    set worst {}
    set count 0
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            error "unparsed line in $csv: $line"
        }
        incr count
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq {} || $drop > [lindex $worst 0]} {
            set worst [list $drop $inst $x $y]
        }
    }
    close $file
    if {!$count} {
        error "$csv holds no node"
    }
    lassign $worst drop inst x y
    set line [format "RESULT %s estimate %s: worst drop %.2f mV (%.2f%%) at %s (%s, %s) over %d cell nodes" $stage \
        $net [expr {$drop * 1000}] [expr {$drop / $supply * 100}] $inst $x $y $count]
    puts $line
    lappend results $line
}
set file [open $out/$stage.ir.rpt w]
puts $file [join $results \n]
close $file
