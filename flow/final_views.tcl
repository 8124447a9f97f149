# Rajah-FHA: the final views of a finished database
# Used by the finish stage and by the routed ECO for the sign-off's routing
# markers. The database is saved before this runs, because the extractor
# reorders the routed wires.

proc write_final_views {} {
    global out_dir platform_dir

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
}
