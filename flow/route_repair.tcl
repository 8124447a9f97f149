# Rajah-FHA: repairs on the global routes

# Settings
set route_hold_setup_guard_ps 30.0
set route_hold_buffer_cost_ps 40.0
set route_hold_rounds 8

# Delay every endpoint that misses the hold margin
# Each round puts one delay buffer on the short path of every register or
# memory input whose hold slack is below the margin, in front of a pin
# whose setup slack covers the guard and the buffer's own delay. A register
# input takes it at the pin nearest the endpoint, the endpoint itself where
# it can. A memory input takes it at the pin of its short path with the
# most setup slack. On R18's global routes the bank write data carried two
# hold buffers at the bank pin, which the long saturation path shares with
# the short path of the low bits (-67.4 ps setup), while the gate input of
# the low bit had hundreds of picoseconds to spare.
# It replaces the stock hold repair here, which made no step in 12 minutes
# on 4,714 endpoints of R06's global routes.
proc short_path_pins {path_end} {
    set pins {}
    set path [$path_end path]
    foreach pin [$path pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} break
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[$master isBlock] || [$master isSequential]} break
            continue
        }
        lappend pins [list $pin $iterm]
    }
    return $pins
}

proc repair_endpoint_hold {margin_ps guard_ps buffer_cost_ps buffer max_rounds parasitics {endpoints all}} {
    suppress_message RSZ 69
    set added 0
    set need_ps [expr {$guard_ps + $buffer_cost_ps}]
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -$parasitics
        set worst [sta::worst_slack -min]
        set chosen {}
        set guarded 0
        set inside 0
        set margin [expr {$margin_ps * 1e-12 / [sta::unit_scale time]}]
        # Read every short path before any slack query, which frees them
        set short {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
            set end_iterm [sta::sta_to_db_pin [$path_end pin]]
            if {$end_iterm eq "NULL" || $end_iterm eq ""} continue
            if {$endpoints eq "memory" && ![[[$end_iterm getInst] getMaster] isBlock]} continue
            lappend short [short_path_pins $path_end]
        }
        foreach pins $short {
            set target ""
            set best ""
            set memory [[[[lindex $pins 0 1] getInst] getMaster] isBlock]
            foreach candidate $pins {
                set slack [get_property [lindex $candidate 0] slack_max]
                if {![string is double -strict $slack] || $slack < $need_ps} continue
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
                incr guarded
                continue
            }
            if {$target ne [lindex $pins 0]} { incr inside }
            dict set chosen [get_full_name [lindex $target 0]] $target
        }
        puts "endpoint hold: round $round, worst hold slack [format %.1f $worst] ps,\
            [dict size $chosen] delayed ($inside ahead of the endpoint), $guarded kept for setup"
        if {![dict size $chosen]} break
        dict for {name target} $chosen {
            lassign $target pin iterm
            lassign [$iterm getAvgXY] found x y
            regsub -all {[^A-Za-z0-9_]} $name _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
                -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name endpoint_hold_${round}_$base -net_name endpoint_hold_net_${round}_$base
        }
        incr added [dict size $chosen]
    }
    puts "endpoint hold: $added delay buffers on short paths"
    return $added
}
