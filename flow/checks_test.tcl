# Placement checks on broken copies
source flow/open.tcl
source flow/checks.tcl
load_design 3_gpl.odb
set block [ord::get_db_block]
set passed 0
set failed 0

# Run a check on a broken design and count it as passed when the check fails.
proc expect_failure {name script} {
    global passed failed
    if {[catch {uplevel 1 $script} message]} {
        puts "TEST $name: caught ($message)"
        incr passed
    } else {
        puts "TEST $name: not caught"
        incr failed
    }
}

# the intact design passes
if {[catch {check_placed_design} message]} {
    puts "TEST intact design: failed ($message)"
    incr failed
} else {
    puts "TEST intact design: clean"
    incr passed
}

# a constraint that matches nothing
set file [open $out/checks_test.sdc w]
puts $file "set_false_path -to \[get_ports no_such_port\]"
close $file
expect_failure "unmatched constraint" {read_constraints $out/checks_test.sdc}

# an illegal macro: one moved onto another, then put back
set macros [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {.}]
set first [lindex $macros 0]
set second [lindex $macros 1]
set origin [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
expect_failure "overlapping macro" {check_placed_design}
$first setPlacementStatus PLACED
$first setLocation {*}$origin
$first setPlacementStatus FIRM

# an unconnected supply pin, then joined again
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} break
}
set supply [$inst findITerm VDD]
set net [$supply getNet]
$supply disconnect
expect_failure "unconnected supply" {check_placed_design}
$supply connect $net

# a reset pin that reaches a port of another clock: the output ld_idle moved onto the engine's reset net, then put
# back; the design passes until the pair is listed
set port [$block findBTerm ld_idle]
set port_net [$port getNet]
$port disconnect
$port connect [[$block findBTerm rst_n] getNet]
if {[catch {check_placed_design} message]} {
    puts "TEST reset pin at a port of the other clock: design not clean before the pair is listed ($message)"
    incr failed
} else {
    set reset_domains {rst_n ld_idle}
    expect_failure "reset pin at a port of the other clock" {check_placed_design}
    unset reset_domains
}
$port disconnect
$port connect $port_net

# an unconstrained endpoint: a new output port, which has no output delay
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set probe [odb::dbBTerm_create [[$inst findITerm QN] getNet] probe]
$probe setIoType OUTPUT
expect_failure "unconstrained endpoint" {check_placed_design}

puts "$passed passed, $failed failed"
if {$failed} {
    error "placement checks missed a broken design"
}
