# Rajah-FHA global routing

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/4_cts.odb 1

# Route globally, with the pass-through channel counted against M6
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_global_routing_layer_adjustment M6 [expr {$routing_adjustment + $pass_channel_adjustment}]
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair setup on the global routes
# Hold is left to the clock tree stage: on the global routes the hold
# repair of 4,714 endpoints made no step in 12 minutes.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes 5 -max_iterations 400

# Legalize the repairs and route the nets they moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Repair antennas
repair_antennas
check_antennas -report_file $report_dir/5_1_antennas.rpt

# Report and save
report_stage 5_1_grt global_routing
report_clock_skew -digits 1
save_stage 5_1_grt
