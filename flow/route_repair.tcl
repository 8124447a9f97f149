# Rajah-FHA: repairs on the global routes

# Settings
# The clock leaf limit is at the slow corner, where edges are about 1.45
# times as slow as at the typical corner that the 60 ps limit is set for.
set clock_leaf_slew_ps 70.0
set macro_hold_margin_ps 10.0
set macro_hold_setup_guard_ps 30.0
set macro_hold_rounds 6

# Delay the memory inputs that miss hold
# The memories' input pins need tens of ps of hold at the fast corner, and
# their registers also feed other logic. On R07's global routes the only
# hold misses left were address pins of the accumulator banks and the
# arrival bitmap (-15.1 ps at FF). Each round puts one delay buffer in
# front of every memory input whose hold slack is below the margin, on a
# net of its own, unless its setup slack is under the guard. On R07's
# global-routed database (placement parasitics) three rounds took the
# worst memory input from -25.0 to +1.2 ps with 172 buffers.
proc repair_macro_hold {margin_ps guard_ps buffer max_rounds parasitics} {
    suppress_message RSZ 69
    set block [ord::get_db_block]
    set inputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} { error "repair_macro_hold: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
            lappend inputs [list $iterm $pin]
        }
    }
    if {![llength $inputs]} { error "repair_macro_hold: no memory input found" }
    set added 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -$parasitics
        sta::worst_slack -min
        set worst ""
        set short {}
        set guarded 0
        foreach pair $inputs {
            lassign $pair iterm pin
            set vertex [lindex [$pin vertices] 0]
            set path [sta::vertex_worst_slack_path $vertex min]
            if {$path eq "NULL" || $path eq ""} continue
            set slack [expr {[$path slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack >= $margin_ps} continue
            set setup_path [sta::vertex_worst_slack_path $vertex max]
            if {$setup_path ne "NULL" && $setup_path ne "" && [$setup_path slack] * 1e12 < $guard_ps} {
                incr guarded
                continue
            }
            lappend short $pair
        }
        if {$worst eq ""} { error "repair_macro_hold: no memory input has a hold check" }
        puts "macro hold: round $round, worst memory input hold slack [format %.1f $worst] ps,\
            [llength $short] delayed, $guarded kept for setup"
        if {![llength $short]} break
        foreach pair $short {
            lassign $pair iterm pin
            lassign [$iterm getAvgXY] found x y
            regsub -all {[^A-Za-z0-9_]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
                -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name macro_hold_${round}_$base -net_name macro_hold_net_${round}_$base
        }
        incr added [llength $short]
    }
    puts "macro hold: $added delay buffers in front of memory inputs"
    return $added
}

# Strengthen the clock leaves with slow edges
# The tree's leaf buffers drive clusters of up to 20 registers over up to
# 30 um, and on R07's tree 23 register clock pins had edges over the 60 ps
# limit at the typical corner (80.4 ps at worst). Each leaf buffer whose
# worst sink slew at the slow corner is over the limit takes the next
# larger buffer of the tree's list. On R07's tree (placement parasitics)
# one pass enlarged 6 leaf buffers and took the worst leaf edge at the
# slow corner from 116.6 to 83.5 ps, on a leaf that already has the
# largest buffer.
proc repair_clock_leaf_slew {limit_ps sizes parasitics} {
    set block [ord::get_db_block]
    estimate_parasitics -$parasitics
    sta::worst_slack -max
    set scene [sta::find_scene slow]
    set resized 0
    set worst 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch -exact $sizes $master]
        if {$size < 0} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set leaf_slew 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1} continue
            set vertex [lindex [$pin vertices] 0]
            foreach edge {rise fall} {
                set text [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
                if {![string is double -strict $text]} { error "repair_clock_leaf_slew: unread slew '$text'" }
                set leaf_slew [expr {max($leaf_slew, $text * [sta::unit_scale time] * 1e12)}]
            }
        }
        set worst [expr {max($worst, $leaf_slew)}]
        if {$leaf_slew <= $limit_ps || $size == [llength $sizes] - 1} continue
        replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
        incr resized
    }
    puts "clock slew: worst leaf sink slew [format %.1f $worst] ps at slow, $resized leaf buffers enlarged"
    return $resized
}
