# Rajah-FHA routed ECO for datapath registers over the fan-out limit
#
# Takes shared register products out of AND-OR gates on the routed
# database (see flow/shared_products.tcl). The place stage does the same on
# the global placement, so a build no longer runs this stage; it stays for
# a routed database whose netlist was placed without that step:
#   make fanout-eco   (reads 5_4_hold.odb, writes 5_5_fanout.odb and .spef)

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clone.tcl
source $::env(FLOW_DIR)/shared_products.tcl
load_stage $out_dir/5_4_hold.odb 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Lock every placed cell, so that only the new and rewritten gates move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental
lassign [take_out_shared_products] rewritten touched over
if {$rewritten} {
    global_connect
    detailed_placement
}
# Names, since the rewritten gates and pruned buffers are gone
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Route the changed nets again from new guides
# Names, since the pruned buffers' nets are gone. Legalisation moves only
# the new and rewritten gates, whose nets are all among the changed ones.
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
if {$rewritten} {
    detailed_route -output_drc $report_dir/5_5_fanout_drc.rpt -verbose 1
    check_antennas -report_file $report_dir/5_5_fanout_antennas.rpt
}
foreach inst $over {
    puts "fanout eco: [$inst getName] at [clone_fanout $inst] loads"
}

# Save
save_stage 5_5_fanout

# Extract the new wires and report
# The database is saved first, because the extractor reorders the routed wires.
if {$rewritten} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/5_5_fanout.spef
    read_spef $out_dir/5_5_fanout.spef
    foreach corner {slow fast} {
        puts "fanout eco: after the rewrite, $corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
    }
    report_stage 5_5_fanout spef
}
