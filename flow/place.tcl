# Rajah-FHA placement

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/clone.tcl
load_stage $out_dir/3_1_global.odb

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

# Repair slew, capacitance and fanout
repair_design

# Clone the wide datapath registers
# The repaired nets give the load slacks that place each copy.
clone_wide_registers

# Stitch the chains again with the copies
clone_stitch_chains

# Buffer the copies' nets
estimate_parasitics -placement
repair_design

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
