source $::env(FLOW_DIR)/scripts/open.tcl
set result_dir $::env(RESULT_DIR)
# the routed database, or the ECO round's where the level has one
read_db $result_dir/$::env(FINISH_SOURCE).odb

# filler in every gap of every row, taps kept
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

source_hook FINISH_POST_TCL
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v
