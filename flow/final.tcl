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

# parasitics as sign-off reads them: the written DEF, extracted in a session of its own
set ::env(EXTRACT_DEF) $results/5_final.def
set ::env(EXTRACT_SPEF) $results/5_final.spef
exec {*}$::env(EXTRACT_STAGE) flow/extract.tcl >@ stdout 2>@ stderr
read_spef $results/5_final.spef
source flow/report_stage.tcl
