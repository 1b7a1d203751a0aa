name,figure,value
bfd_engine,cell_area_um2,6503.26
bfd_engine,core_area_um2,24186.5
bfd_engine,die_area_um2,25548.8
bfd_engine,excepted_endpoints,0
bfd_engine,exceptions,4
bfd_engine,hold_slack_ns,0.007327
bfd_engine,period_ns,1
bfd_engine,power_mw,54.6618
bfd_engine,setup_slack_ns,0.017521
bfd_engine,synth_cells,40703
bfd_engine,timed_endpoints,26462
bfd_engine,wire_length_um,346354
