# Rajah-FHA detailed routing

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/5_1_grt.odb 1

# Route in detail on the signal layers that the setup gives
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_route_antennas.rpt

# Save
save_stage 5_route
