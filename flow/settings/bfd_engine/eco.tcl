# Engine ECO settings
# The slew ECO after routing mends every data pin above this slew at the slow corner (15 ps inside the library's
# 320 ps), and every register clock pin above this one (5 ps inside the 60 ps that sign-off holds at the typical
# corner, where clock slews read about 4% lower).
set eco_slew_threshold 305
set eco_clock_slew_threshold 55

# A register whose clock leaf and data driver lie within this span (um, Manhattan) is moved between them. Any other
# pin gets a buffer part way along its wire.
set eco_move_span 15
set eco_buffer_cell BUFx4f_ASAP7_75t_L

# Aim new buffers this far (um) off a macro's edge, outside the rows that the floorplan cuts around it.
set eco_macro_clearance 1.5

# Other nets' M1 and M2 wires this close (um) to a moved or new cell are routed again with it.
set eco_wire_clearance 0.1

# The changed nets are routed in a scratch session with every other net held as fixed metal (flow/eco_route.tcl):
# a route of the whole engine's tiles took 40 minutes an iteration on four threads and stopped on DRT-1231 at pins of
# untouched nets. Each round ends after its iteration 6, and held nets in the markers are routed again in up to two
# more rounds. The route runs on its own fixed thread count, so that it repeats.
set route_eco_end_iteration 6
set route_eco_release_rounds 2
set route_threads 4
set route_marker_step 1

# Round 3 of the slew ECO's scratch route still left 10 held nets in corner-spacing markers with the nets that it
# routed: the scratch router does not apply that rule against held wires. The spliced database is routed on in a
# stage of its own (flow/eco_clean.tcl): a sweep for the markers, then the router's iterations 3 to 12 where they are.
set route_eco_clean_iterations {3 12}
# The first run of that stage stopped in its first iteration below 100 markers with DRT-1231 at the scan input of
# u_syndrome.gen_bank[3].u_bank.nonzero[3]_reg, whose net it had taken up again; that net's wires come off first.
set route_eco_clean_nets [list {u_syndrome.gen_bank\[3\].u_bank._727_}]
set route_eco_clean_attempts 3
# That stage runs on twelve threads of its own (its sweep took 33 minutes on four); its result repeats at that count.
set route_eco_clean_threads 12
