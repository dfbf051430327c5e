source flow/common.tcl
read_libraries
read_db $results/$::env(HANDOFF_STAGE).odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the scan enable held low as in sign-off
set_case_analysis 0 [get_ports scan_en]
set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner $::env(HANDOFF_LIB)
