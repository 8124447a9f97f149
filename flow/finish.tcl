# Rajah-FHA finishing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/final_views.tcl
load_stage $out_dir/5_4_hold.odb 1

# Fill the rows
# Decap cells are left out, because after routing they can break spacing to wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final

# Write the DEF, the netlist and the extraction
write_final_views
