# Rajah-FHA finishing

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/5_route.odb 1
set_propagated_clock [all_clocks]

# Extract the routed wires for the threshold swaps
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_stage 5_route spef

# Swap the failing paths to SLVT
source $::env(FLOW_DIR)/eco_vt.tcl
swap_failing_paths_to_slvt $eco_vt_target_ps $eco_vt_rounds $eco_vt_paths $eco_vt_hold_guard_ps $slvt_share_limit

# Fill the rows
# Decap cells are left out, because after routing they can break spacing to wires.
filler_placement $fill_cells
check_placement -verbose
global_connect
save_stage 6_final

# Write the DEF and the netlist
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_stage 6_final spef
report_clock_skew -digits 1
report_design_area
