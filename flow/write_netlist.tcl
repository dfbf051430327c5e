source flow/common.tcl
read_db $results/$::env(HANDOFF_STAGE).odb

# every cell, fillers and taps too, with its supply pins
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
