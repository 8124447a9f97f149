# Rajah-FHA physical settings

# Physical cells
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Floorplan
# The outline was fixed at RTL freeze from 52% utilization of that
# netlist (die 196.344 x 273.240 um). Later cells raise the utilization
# inside it.
set core_width 192.024
set core_height 268.920
set target_utilization 0.52
set target_aspect 1.4
set aspect_tolerance 0.01
set utilization_tolerance 0.01
set core_margin 2.16
set macro_halo 2.16
set macro_pin_channel 4.32
# Memories stand on a 2.16 um grid from the core's corner, a multiple of the
# row height and of the M4 track pitch, so that their M4 pins lie on tracks.
# Off-track pins stopped detailed routing (DRT-0255 at a coefficient bank).
set memory_grid 2.16
set pass_column_width 5.40

# Pins
set edge_pin_layers {south M5 north M5 west M4 east M4}
set pass_pin_pitch 0.576
set edge_pin_pitch 0.480
set pin_length 0.288

# Scan
set scan_chains 16
set ring_scan_chains {15}
set chain_length_tolerance 0.10

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Placement
set place_density 0.62
set pass_channel_adjustment 0.15
set routing_adjustment 0.25

# Repair
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set slvt_share_limit 0.28

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_cluster_size 20
set clock_cluster_diameter 30
set macro_clock_pins {clk wclk rclk}

# Hold margin of the clock tree and global route repairs
# On R08 the flow's extraction read up to 12.9 ps less hold slack than the
# global-route estimate at 99% of the endpoints within 40 ps of hold slack,
# and 53 of the 58 endpoints that failed after extraction had less than
# 15 ps on the global routes.
set hold_margin 15

# Slew margin (percent) of the global-route repairs
# R13: with 10%, the extraction read 58 logic pins over the limit that the
# estimate had put at 242 to 345 ps, up to 39% slower.
set route_slew_margin 25

# Routing and finishing
set congestion_iterations 50
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {fake.*}

# Stage window
# The longest delay, clock edge to capture with setup at the slow corner,
# that the flow's repairs allow into a stage endpoint of the fixed-latency
# path (see set_stage_window in setup.tcl).
set path_unit u_datapath
set stage_window_ps 680
