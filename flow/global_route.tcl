# Rajah-FHA global routing

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/4_cts.odb 1

# Route globally, with the pass-through channel counted against M6
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_global_routing_layer_adjustment M6 [expr {$routing_adjustment + $pass_channel_adjustment}]
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Repair slew, capacitance and setup on the global routes
# R06 ended with 256 pins over the slew limit (up to 599 ps) and 5 over the
# capacitance limit, on nets that no stage after placement had repaired.
source $::env(FLOW_DIR)/tree_repair.tcl
source $::env(FLOW_DIR)/route_repair.tcl
estimate_parasitics -global_routing

# Read the constraints again with the routed wires
# Port budgets count from a register picked at the mean arrival when they
# are read. Read before any wire was estimated, the pick on R12's global
# routes sat 61 ps after the mean.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 5 -max_iterations 400

# Enlarge or split slow clock leaves in a window of their own, before the hold steps
# An estimate of the global-route parasitics after a cell is replaced
# inside the window stops with EST-0104, so nothing is estimated after
# the swaps until the window is closed.
global_route -start_incremental
repair_clock_leaf_slew $clock_leaf_slew_ps $clock_buffers global_routing
detailed_placement
global_route -end_incremental

# Clear the estimator's marks on the split clock nets
# The global-route estimate leaves them marked, and the first buffer that
# the hold step inserts then stops with EST-0104 (R19). A placement
# estimate clears them, and the hold step estimates the global routes again.
estimate_parasitics -placement

# Mend hold to the margin, legalize the repairs and route the nets they moved
# The new cells come inside the incremental window, so that their nets are
# routed with the moved ones.
global_route -start_incremental
repair_endpoint_hold $hold_margin $route_hold_setup_guard_ps $route_hold_buffer_cost_ps $hold_delay_buffer \
    $route_hold_rounds global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Repair slew once more after the setup, leaf and hold changes
# R13: the extraction read nets up to 39% slower than this estimate, and
# two nets went over the limit after the first repair here.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas
repair_antennas
check_antennas -report_file $report_dir/5_1_antennas.rpt

# Connect the supplies of the repair cells
global_connect

# Report and save
report_stage 5_1_grt global_routing
report_clock_skew -digits 1
save_stage 5_1_grt
