# Picture of the crossing wires over one engine and its two channels
# IMAGE_DATABASE names the database (a stage's .odb in the level's build folder), IMAGE_FILE the PNG to write. Only
# the signal wires on M5 and M6 are shown, so that the crossings over the engine and their legs in the channels
# stand out; the area is engine 3 with the channels on either side.
set level $::env(LEVEL)
set out build/$level
read_db $out/$::env(IMAGE_DATABASE)
set block [ord::get_db_block]
set west [[$block findInst u_engine3] getBBox]
set die [$block getDieArea]
set x0 [expr {[ord::dbu_to_microns [$west xMin]] - 14.0}]
set x1 [expr {[ord::dbu_to_microns [$west xMax]] + 14.0}]
set y1 [ord::dbu_to_microns [$die yMax]]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/* false}]
foreach layer {M1 M2 M3 M4 M7 M8 M9} {
    lappend options -display_option "Layers/$layer false"
}
save_image -area [list $x0 0 $x1 $y1] -width 1100 {*}$options $::env(IMAGE_FILE)
