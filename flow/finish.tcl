# Rajah-FHA finishing

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/5_4_hold.odb 1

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef
report_stage 6_final spef
report_clock_skew -digits 1
report_design_area
