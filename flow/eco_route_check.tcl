# Check of a spliced ECO route
read_db $::env(CHECK_DATABASE)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_REPORT)
