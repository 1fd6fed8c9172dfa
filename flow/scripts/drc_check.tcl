source flow/scripts/platform.tcl
read_db $::env(CHECK_DB)
drt::check_drc -output_file $::env(CHECK_REPORT)
