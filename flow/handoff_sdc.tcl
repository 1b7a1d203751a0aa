# Hand-off constraints of one mode
# MODE names the mode. The slow, typical and fast corners are loaded together, so that each port budget's
# reference register is the one nearest the mean clock arrival at all three.
set ::env(CORNER) {ss tt ff}
source flow/corners.tcl
set mode $::env(MODE)
load_database 6_final.odb
foreach corner $corners {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc

# Write the constraints as read. The port budgets then stand as plain delays from a named register's clock pin,
# so the file no longer needs the sign-off command's SDC procedures that placed them.
set file $out/handoff_$mode.sdc
write_sdc -no_timestamp $file
puts "HANDOFF $mode constraints for the corners $corners written to $file"
