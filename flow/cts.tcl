# Rajah-FHA clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/route_repair.tcl
load_stage $out_dir/3_place.odb
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's estimate is for a thin layer and would double the insertion delay.
set_wire_rc -clock -layer $clock_wire_layer

# Take the memories off the clock nets
# The builder would give them a tree of their own, clocked well ahead of
# the registers, so they join the register tree once it is built.
set macro_clocks {}
foreach inst [block_insts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] memory clock pins taken off their nets"

# Build the trees
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
set_propagated_clock [all_clocks]

# Find the leaf buffers below a net
proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    return NULL
}

proc is_tree_buffer {iterm} {
    return [expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]}]
}

proc leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![is_tree_buffer $iterm]} continue
                set inst [$iterm getInst]
                set below [output_net $inst]
                # Skip the dummy loads that balance the tree
                if {$below eq "NULL"} continue
                set deeper 0
                foreach load [$below getITerms] {
                    if {[is_tree_buffer $load]} { set deeper 1 }
                }
                if {$deeper} {
                    lappend next $below
                } else {
                    lappend leaves $inst
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# Hang each memory on a buffer of its own beside the nearest leaf
# The new buffer copies the leaf and shares its input, so the memory is
# clocked with that leaf's registers without loading the leaf. On R08 the
# bitmap's two clock pins and an accumulator bank's joined full leaves,
# whose registers then saw edges of 86 and 81 ps at the slow corner.
# Only leaves that clock registers count, because the leaves of the upper
# tree clock the gates, over 100 ps ahead of the registers.
set leaves {}
foreach pair $macro_clocks {
    set net_name [lindex $pair 1]
    if {[dict exists $leaves $net_name]} continue
    set register_leaves {}
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        foreach iterm [[output_net $leaf] getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                lappend register_leaves $leaf
                break
            }
        }
    }
    dict set leaves $net_name $register_leaves
}

# Clock each memory some levels above its leaf
# The banks' inputs need 50 ps of hold at every corner. Clocked with their
# leaf, R17's bank write data carried two hold buffers (140 ps at SS) that
# also delay the long saturation path into the same pins.
set macro_clock_lead_levels 1
set macro_leaves 0
foreach pair $macro_clocks {
    lassign $pair iterm net_name
    set nearest ""
    set best -1
    lassign [$iterm getAvgXY] found x y
    foreach leaf [dict get $leaves $net_name] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} { error "cts: no leaf buffer below $net_name for [[$iterm getInst] getName]" }

    # Walk up the tree from the leaf's input net
    set source [[$nearest findITerm A] getNet]
    for {set level 0} {$level < $macro_clock_lead_levels} {incr level} {
        set parent ""
        foreach driver [$source getITerms] {
            if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set parent [$driver getInst]
            }
        }
        if {$parent eq ""} break
        set source [[$parent findITerm A] getNet]
    }

    incr macro_leaves
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$macro_leaves]
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set target [odb::dbNet_create $block clknet_macro_$macro_leaves]
    $target setSigType CLOCK
    [$buffer findITerm Y] connect $target
    $iterm connect $target
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] beside [$nearest getName],\
        [format %.1f [microns $best]] um from the pin, on [$source getName]"
}

# Bring the gated branches to the register tree's arrival
# The stage window is off while the balance reads clock arrivals from path
# tags; the hoists are judged on the gates' enable slack, which it does not
# constrain. read_constraints below sets it again.
source $::env(FLOW_DIR)/tree_repair.tcl
unset_stage_window
balance_gated_branches slow $gate_delay_buffer $gate_balance_tolerance_ps $gate_hoist_setup_guard_ps \
    $gate_balance_rounds placement

# Read the constraints again, so that port budgets follow the tree
# The budgets count from a register picked at the mean arrival when they
# are read, so they are read once the gates are balanced and the wires
# estimated.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 4_1_tree

# Stitch the scan chains again, leaf net by leaf net
restitch_scan_chains

# Enlarge or split slow clock leaves before any hold repair
repair_clock_leaf_slew $clock_leaf_slew_ps $clock_buffers placement

# Legalize the tree's buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners to the global routes' margin
# The scan inputs come first, each behind buffers of its own, then the
# memory inputs on their short paths, and the stock repair may then not
# spend setup slack. Left to it with
# -allow_setup_violations, the SI misses got buffers at a shared register
# output that cost a reciprocal path 95 ps of setup (-67.1 ps, R07).
repair_timing -setup -setup_margin 0 -max_passes 10 -max_iterations 600
repair_scan_hold $hold_margin $hold_delay_buffer $scan_hold_rounds placement
repair_endpoint_hold $hold_margin $route_hold_setup_guard_ps $route_hold_buffer_cost_ps $hold_delay_buffer \
    $route_hold_rounds placement memory
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report and save
report_clock_skew -digits 1
report_stage 4_cts
report_design_area
save_stage 4_cts
