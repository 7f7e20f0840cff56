# Filler cells in every gap of the rows, the taps kept

source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $flow_dir/routed.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $flow_dir/filled.odb
