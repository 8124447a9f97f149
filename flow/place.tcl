# Rajah-FHA placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clone.tcl
source $::env(FLOW_DIR)/shared_products.tcl
load_stage $out_dir/3_1_global.odb

# Take shared register products out of AND-OR gates, before any repair
# The new and rewritten gates are legalised with the repairs below.
take_out_shared_products

# Estimate wires from the global placement
estimate_parasitics -placement

# Find the pass-through registers
lassign [pass_stage_flops] first_stage second_stage

# Buffer the ports, with each pass-through buffer moved onto its register
# The buffers land under the pins, which lie over the coefficient banks.
buffer_ports
foreach registers [list $first_stage $second_stage] {
    dict for {port flop} $registers {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            if {$buffer eq $flop} continue
            $buffer setLocation {*}[$flop getLocation]
        }
    }
}

# Give each tie load a tie cell of its own
# R13's single tie-low cell drove 84 pins over 114 um at up to 421 ps.
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# Repair slew, capacitance and fanout
repair_design

# Clone the wide datapath registers, where the settings ask for it
# The repaired nets give the load slacks that place each copy.
if {$clone_wide_registers} {
    clone_wide_registers

    # Stitch the chains again with the copies
    clone_stitch_chains

    # Buffer the copies' nets
    estimate_parasitics -placement
    repair_design
}

# Repair setup on the placed netlist
# Hold is left to the clock tree stage, where the clocks are propagated.
repair_timing -setup -setup_margin 0 -max_passes 20 -max_iterations 1200

# Legalize, with the pass-through registers released because repair may have resized them
foreach inst [concat [dict values $first_stage] [dict values $second_stage]] {
    $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of new cells
global_connect

# Report and save
report_stage 3_place
report_design_area
save_stage 3_place
