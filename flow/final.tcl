source flow/common.tcl
set ::clock_tree_built 1
read_stage $results/4_route.odb

# fillers only, since decaps beside routed wires can break spacing
filler_placement $filler_cells
global_connect
check_placement

set stage final
run_hook STAGE_HOOK
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog -remove_cells [concat $filler_cells TAPCELL*] $results/5_final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/5_final.spef
read_spef $results/5_final.spef
source flow/report_stage.tcl
