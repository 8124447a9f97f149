# Rajah-FHA routed ECO for the last hold misses

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_repair.tcl
load_stage $out_dir/5_3_eco.odb 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Settings
# A BUFx2 of the regular flavour adds about 13 ps at FF and 30 ps at SS
# with a few fF of load, so one buffer mends a miss of up to about 10 ps
# where the pin has 40 ps of setup slack. Only real misses get one, since
# the detailed route of R24's five buffers for a 5 ps margin stopped with
# DRT-1231 at a pin of a cell that the ECO had not touched.
set hold_eco_margin_ps 0.0
set hold_eco_setup_need_ps 40.0
set hold_eco_buffer BUFx2_ASAP7_75t_R

# Read the wires that the 5_2_eco stage extracted
# The threshold swaps of the 5_3_eco stage keep every pin in place, so
# this extraction still holds.
read_spef $out_dir/5_route.spef

# Read every short path under the margin before any slack query, which frees them
set unit [sta::unit_scale time]
set short {}
foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$hold_eco_margin_ps * 1e-12 / $unit}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend short [list [get_full_name [$path_end pin]] [short_path_pins $path_end]]
}
puts "hold eco: [llength $short] endpoints under [format %.1f $hold_eco_margin_ps] ps,\
    worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# Pick the pin nearest each endpoint with setup slack for the buffer
# A memory input takes the buffer at the pin of its short path with the most setup slack.
set chosen {}
set left {}
foreach entry $short {
    lassign $entry endpoint pins
    set memory [[[[lindex $pins 0 1] getInst] getMaster] isBlock]
    set target ""
    set best ""
    foreach candidate $pins {
        set slack [get_property [lindex $candidate 0] slack_max]
        if {![string is double -strict $slack] || $slack < $hold_eco_setup_need_ps} continue
        if {!$memory} {
            set target $candidate
            break
        }
        if {$best eq "" || $slack > $best} {
            set best $slack
            set target $candidate
        }
    }
    if {$target eq ""} {
        lappend left $endpoint
        continue
    }
    dict set chosen [get_full_name [lindex $target 0]] $target
}
foreach endpoint $left {
    puts "hold eco: $endpoint left, no pin on its short path has [format %.0f $hold_eco_setup_need_ps] ps of setup slack"
}

if {[dict size $chosen]} {
    # Lock every placed cell, so that only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Insert the buffers inside an incremental window, so that their nets get routes
    global_route -start_incremental
    set touched {}
    dict for {name target} $chosen {
        lassign $target pin iterm
        lassign [$iterm getAvgXY] found x y
        regsub -all {[^A-Za-z0-9_]} $name _ base
        lappend touched [$iterm getNet]
        insert_buffer -buffer_cell $hold_eco_buffer -net [get_nets -of_objects $pin] \
            -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
            -buffer_name hold_eco_$base -net_name hold_eco_net_$base
        lappend touched [$iterm getNet]
        puts "hold eco: buffer hold_eco_$base at $name"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Route the split nets again from their new guides
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $report_dir/5_4_hold_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/5_4_hold_antennas.rpt
}
puts "hold eco: [dict size $chosen] buffers inserted, [llength $left] endpoints left"

# Save
save_stage 5_4_hold

# Extract the new wires and report
# The database is saved first, because the extractor reorders the routed wires.
if {[dict size $chosen]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/5_4_hold.spef
    read_spef $out_dir/5_4_hold.spef
    foreach corner {slow fast} {
        puts "hold eco: after the buffers, $corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
    }
    report_stage 5_4_hold spef
}
