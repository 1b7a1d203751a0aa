# Routed picture
set level $::env(LEVEL)
set out build/$level
read_db $out/6_final.odb

# show cells, macros and signal wires without the supply grid and fill
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 480}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} $out/6_final.png
