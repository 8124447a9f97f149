# Rajah-FHA routed ECO for hold and slew

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/5_route.odb 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Settings
set eco_hold_margin_ps 3.0
set eco_hold_setup_guard_ps 40.0
set eco_hold_rounds 2
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_slew_margin 10
set eco_tie_distance_um 10.0

# Apply the threshold swaps of the 5_2_eco stage
# The flavours share footprint and pins, so the routes stay as they are.
set swaps 0
set list [open $out_dir/5_2_eco_swaps.txt]
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: cannot swap $name to $master_name" }
    $inst swapMaster $master
    incr swaps
}
close $list
puts "eco: $swaps threshold swaps applied"

# Read the wires that the 5_2_eco stage extracted
# Extraction and a saved database never share a session here, because the
# extractor reorders the routed wires and the DEF then fails DRC and LVS.
read_spef $out_dir/5_route.spef

# Count the misses
proc report_misses {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set hold_ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                           -group_path_count 100000 -endpoint_path_count 1]
        puts "eco: $label, $corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [sta::worst_slack -min -corner $corner]] ps on [llength $hold_ends] endpoints"
        report_check_types -scenes $scene -max_slew -max_capacitance -violators
    }
}

# Give each far load of a tie net its own tie cell
# The timer holds a tie net constant, so repair_design passes over it. On
# R08 one tie cell at the north edge fed 84 pins over 114 um, and its wire
# alone slowed their edges to 421 ps. Loads whose outputs drive nothing
# stay on the old tie cell.
proc split_tie_nets {limit_ps distance_um} {
    set block [ord::get_db_block]
    set scenes [list [sta::find_scene slow] [sta::find_scene fast]]
    set split 0
    foreach tie [$block getInsts] {
        if {![string match TIE* [[$tie getMaster] getName]]} continue
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
        }
        if {$output eq ""} continue
        set net [$output getNet]
        set slow 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} continue
            foreach edge {rise fall} {
                set text [string trim [[lindex [$pin vertices] 0] slew_scenes_string $edge $scenes max 0 3]]
                if {[string is double -strict $text] && $text * [sta::unit_scale time] * 1e12 > $limit_ps} { set slow 1 }
            }
        }
        if {!$slow} continue
        lassign [$tie getLocation] tie_x tie_y
        set index 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            set load [$iterm getInst]
            set driving 0
            foreach other [$load getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set driving 1 }
            }
            if {!$driving} continue
            lassign [$load getLocation] x y
            if {[microns [expr {abs($x - $tie_x) + abs($y - $tie_y)}]] <= $distance_um} continue
            incr index
            set name "eco_tie_${index}_[$tie getName]"
            set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
            $new_tie setLocation $x $y
            $new_tie setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block "eco_tie_net_${index}_[$net getName]"]
            [$new_tie findITerm [[$output getMTerm] getName]] connect $new_net
            $iterm disconnect
            $iterm connect $new_net
            incr split
        }
        puts "eco: tie net [$net getName] split, $index loads on tie cells of their own"
    }
    return $split
}

# Delay the endpoints that miss hold
# Each round puts one delay buffer in front of every register or memory
# input whose hold slack at either corner is under the margin, on a net
# of its own, unless its setup slack is under the guard. The new nets have
# no extracted wires until the next extraction, so the rounds read them
# as short.
proc repair_endpoint_hold {margin_ps guard_ps buffer max_rounds} {
    suppress_message RSZ 69
    set added 0
    set unit [sta::unit_scale time]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # Read the endpoints before any other query, which frees the path ends
        set candidates {}
        foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin_ps * 1e-12 / $unit}] \
                              -group_path_count 100000 -endpoint_path_count 1] {
            dict set candidates [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
        }
        sta::worst_slack -max
        set short {}
        set kept 0
        dict for {name hold_ps} $candidates {
            if {[llength [get_ports -quiet $name]]} {
                puts "eco hold: port $name left, hold [format %.1f $hold_ps] ps"
                incr kept
                continue
            }
            set pin [get_pins $name]
            set setup_path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
            if {$setup_path ne "NULL" && $setup_path ne "" && [$setup_path slack] * 1e12 < $guard_ps} {
                puts "eco hold: $name kept for setup, hold [format %.1f $hold_ps] ps,\
                    setup [format %.1f [expr {[$setup_path slack] * 1e12}]] ps"
                incr kept
                continue
            }
            dict set short $name $pin
        }
        puts "eco hold: round $round, worst hold slack [format %.1f [sta::worst_slack -min]] ps,\
            [dict size $short] endpoints delayed, $kept left"
        if {![dict size $short]} break
        dict for {name pin} $short {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
                -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name eco_hold_${round}_$base -net_name eco_hold_net_${round}_$base
        }
        incr added [dict size $short]
    }
    puts "eco hold: $added delay buffers"
    return $added
}

report_misses "routed, extracted"

# Note every cell's master, place, status and nets before the changes
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [[$iterm getMTerm] getName] [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Change the netlist inside an incremental global route
global_route -start_incremental
set limit_ps [expr {320.0 * (100 - $eco_slew_margin) / 100.0}]
repair_endpoint_hold $eco_hold_margin_ps $eco_hold_setup_guard_ps $eco_hold_buffer $eco_hold_rounds
split_tie_nets $limit_ps $eco_tie_distance_um
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
}
check_placement -verbose
global_connect

# Take the wires off every net that gained or lost a pin or whose pins moved
# A net that only lost a load is among them, since its old wire still
# reaches that pin. The other nets of a cell that only changed one
# connection keep their wires, clock and scan enable nets among them.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set nets [lindex $state 3]
    if {![dict exists $before $name]} {
        foreach net_name [dict values $nets] { dict set touched $net_name 1 }
        continue
    }
    set old [dict get $before $name]
    set old_nets [lindex $old 3]
    if {[lindex $old 0] ne [lindex $state 0] || [lindex $old 1] ne [lindex $state 1]} {
        foreach net_name [concat [dict values $old_nets] [dict values $nets]] { dict set touched $net_name 1 }
        continue
    }
    foreach pin_name [lsort -unique [concat [dict keys $old_nets] [dict keys $nets]]] {
        set old_net [expr {[dict exists $old_nets $pin_name] ? [dict get $old_nets $pin_name] : ""}]
        set new_net [expr {[dict exists $nets $pin_name] ? [dict get $nets $pin_name] : ""}]
        if {$old_net eq $new_net} continue
        foreach net_name [list $old_net $new_net] {
            if {$net_name ne ""} { dict set touched $net_name 1 }
        }
    }
}
set unwired 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added,\
    [dict size $touched] nets touched, $unwired wires taken off"
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt

# Route the touched nets in detail
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt

# Save
save_stage 5_3_eco
