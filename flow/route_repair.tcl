# Rajah-FHA: repairs on the global routes

# Settings
set route_hold_setup_guard_ps 30.0
set route_hold_rounds 8

# Delay every endpoint that misses the hold margin
# Each round puts one delay buffer in front of every register or memory
# input whose hold slack is below the margin, on a net of its own, unless
# its setup slack is under the guard. The other loads of the launching
# register keep their timing, so the step never spends setup slack
# elsewhere. It replaces the stock hold repair here, which made no step in
# 12 minutes on 4,714 endpoints of R06's global routes.
proc repair_endpoint_hold {margin_ps guard_ps buffer max_rounds parasitics} {
    suppress_message RSZ 69
    set added 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -$parasitics
        set worst [sta::worst_slack -min]
        set short {}
        set guarded 0
        set margin [expr {$margin_ps * 1e-12 / [sta::unit_scale time]}]
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set vertex [lindex [$pin vertices] 0]
            set setup_path [sta::vertex_worst_slack_path $vertex max]
            if {$setup_path ne "NULL" && $setup_path ne "" && [$setup_path slack] * 1e12 < $guard_ps} {
                incr guarded
                continue
            }
            lappend short [list $pin $iterm]
        }
        puts "endpoint hold: round $round, worst hold slack [format %.1f $worst] ps,\
            [llength $short] delayed, $guarded kept for setup"
        if {![llength $short]} break
        foreach pair $short {
            lassign $pair pin iterm
            lassign [$iterm getAvgXY] found x y
            regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
                -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name endpoint_hold_${round}_$base -net_name endpoint_hold_net_${round}_$base
        }
        incr added [llength $short]
    }
    puts "endpoint hold: $added delay buffers in front of endpoints"
    return $added
}
