# Rajah-FHA: repairs that follow the clock trees
#
# Three steps: the gated branches are balanced against the register tree,
# the hold misses at scan inputs are mended by delay buffers in front of
# the SI pins alone, and slow clock leaves are enlarged. Sourced by the
# clock tree and global route stages.
#
# Balance of the gated branches
#
# The tree builder hangs each clock gate on its clock's register tree like
# a register, so the registers behind a gate are clocked a whole subtree
# earlier than the ungated ones: on R06 about 130 ps at the slow corner.
# The scan paths out of gated registers then missed hold by up to 66 ps at
# sign-off, and every enable path into a gate lost the same time in setup.
# This step puts delay buffers in front of each gate's clock pin until the
# mean late arrival at its registers is within gate_balance_tolerance_ps
# of the mean at its clock's ungated registers, in rounds with the timing
# updated between them. Run after the tree is built and the constraints
# are read again. A mean balance leaves pairs of registers apart: on R06's
# tree it moved 53 gates and took the estimated hold from -79.2 to
# -60.1 ps, which the scan hold step below then mends.
#
# A gate whose registers are late by more than the tolerance moves one
# level up its tree, onto the input net of the buffer that drives it,
# unless its enable has less setup slack than the guard. On R08 the
# commit crossing's hold gate, below three levels of its own, clocked its
# ring_clk port registers 42.1 ps after the ring mean.
#
# A hoist moves the gate's clock pin, not the gate, so the upper net's wire
# reaches out to it, and each level up is a longer reach. On the placement
# of e7fe99d (runs R22 and R23) the symbol sums' sixteen slope gates, about
# 65 ps late, were hoisted round after round until 31 gates hung on the
# root buffer's net, 79 by 149 um with edges of 719 ps at the slow corner,
# and those gates' registers ended 460 ps late. So a gate is hoisted at
# most gate_hoist_max_levels levels in all, and never onto a net that a
# clock port or the buffer on a clock port drives; a gate that is still
# late stays where it is, and the hold steps below mend what it costs.
#
# Much of a late gate's delay is its own: on R23's tree an ICGx1 and the
# BUFx12f below it took about 136 ps from the gate's clock pin to its
# registers at the slow corner. So a late gate first takes the next size
# of gate_sizes, which leaves its clock pin where it is, and is hoisted
# only at the largest size.

# Settings
set gate_delay_buffer BUFx2_ASAP7_75t_L
set gate_balance_tolerance_ps 15.0
set gate_hoist_setup_guard_ps 50.0
# A gate moves up its tree at most this many levels over all rounds
set gate_hoist_max_levels 2
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set gate_balance_rounds 8
set hold_delay_buffer BUFx2_ASAP7_75t_R
set scan_hold_rounds 8
# The clock leaf limit is at the slow corner, where edges are about 1.45
# times as slow as at the typical corner that the 60 ps limit is set for.
set clock_leaf_slew_ps 70.0

# Late rising clock arrival at a pin in ps at one corner, or "" if none
proc gate_balance_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set worst ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^ \(clock prop\)} $tag -> path_corner clock]} continue
        if {$path_corner ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$worst eq "" || $time > $worst} { set worst $time }
    }
    $paths finish
    return $worst
}

# Clock pins of the registers and gates that a net reaches through buffers
# and inverters
proc gate_balance_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                } else {
                    lappend sinks $iterm
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc gate_balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_gated_branches {corner buffer tolerance_ps hoist_guard_ps max_rounds parasitics} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    global gate_hoist_max_levels gate_sizes
    set levels {}
    set added 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -$parasitics
        sta::worst_slack -max
        set top_nets [gate_balance_top_nets $block]

        # The registers behind each gate, and each clock's ungated registers
        set gated {}
        set behind {}
        foreach gate $gates {
            set registers {}
            foreach sink [gate_balance_sinks [[$gate findITerm GCLK] getNet]] {
                if {[string match ICG* [[[$sink getInst] getMaster] getName]]} continue
                lappend registers $sink
                dict set gated [$sink getInst] 1
            }
            dict set behind $gate $registers
        }
        set reference {}
        foreach clock [all_clocks] {
            set values {}
            foreach pin [all_registers -clock [get_full_name $clock] -clock_pins] {
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL" || [dict exists $gated $inst]} continue
                if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
                set arrival [gate_balance_arrival $pin $corner]
                if {$arrival ne ""} { lappend values $arrival }
            }
            if {[llength $values]} { dict set reference [get_full_name $clock] [gate_balance_mean $values] }
        }

        # Delay each gate that is early by more than the tolerance
        set moved 0
        set late_gates {}
        set larger {}
        set held 0
        set worst 0.0
        set latest 0.0
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            set clock_net [$clock_pin getNet]
            if {$clock_net eq "NULL"} continue
            set sta_pin [get_pins [$gate getName]/CLK]
            set clock_name ""
            foreach clock [all_clocks] {
                if {[gate_balance_arrival_any $sta_pin $corner [get_full_name $clock]]} {
                    set clock_name [get_full_name $clock]
                }
            }
            if {$clock_name eq "" || ![dict exists $reference $clock_name]} continue
            set values {}
            foreach sink [dict get $behind $gate] {
                set arrival [gate_balance_arrival [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] $corner]
                if {$arrival ne ""} { lappend values $arrival }
            }
            if {![llength $values]} continue
            set early [expr {[dict get $reference $clock_name] - [gate_balance_mean $values]}]
            set worst [expr {max($worst, $early)}]
            set latest [expr {max($latest, -$early)}]
            if {$early < -$tolerance_ps} {
                set master [[$gate getMaster] getName]
                regexp {^(ICGx[0-9]+)(_.*)$} $master -> size suffix
                set next [expr {[lsearch -exact $gate_sizes $size] + 1}]
                if {$next > 0 && $next < [llength $gate_sizes]} {
                    lappend larger [list $gate [lindex $gate_sizes $next]$suffix]
                    continue
                }

                # Hoisting clocks the gate earlier, which its enable pays for in setup
                set enable [sta::vertex_worst_slack_path [lindex [[get_pins [$gate getName]/ENA] vertices] 0] max]
                if {$enable eq "NULL" || $enable eq "" || [$enable slack] * 1e12 >= $hoist_guard_ps} {
                    lappend late_gates $gate
                } else {
                    incr held
                }
                continue
            }
            if {$early <= $tolerance_ps} continue
            lassign [$gate getLocation] x y
            set name [$gate getName]
            regsub -all {[^A-Za-z0-9_]} $name _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $sta_pin] \
                -load_pins [list $sta_pin] -location [list [microns $x] [microns $y]] \
                -buffer_name gate_delay_${round}_$base -net_name gate_delay_net_${round}_$base
            incr moved
        }

        # Hang each late gate one level higher in its tree
        # The moves come last, because a pin moved ahead of an insertion
        # leaves the parasitics stale (EST-0104).
        foreach pair $larger {
            lassign $pair gate master
            replace_cell [get_cells [$gate getName]] $master
        }
        set hoisted 0
        set stopped 0
        foreach gate $late_gates {
            set level [expr {[dict exists $levels $gate] ? [dict get $levels $gate] : 0}]
            if {$level >= $gate_hoist_max_levels || ![hoist_gate $gate $top_nets]} {
                incr stopped
                continue
            }
            dict set levels $gate [expr {$level + 1}]
            incr hoisted
        }
        puts "balance: round $round, [llength $gates] gates, worst gate [format %.1f $worst] ps early\
            and [format %.1f $latest] ps late, $moved delayed, [llength $larger] enlarged, $hoisted hoisted,\
            $held held for enable setup, $stopped late at their highest level"
        incr added $moved
        if {$moved == 0 && $hoisted == 0 && ![llength $larger]} break
    }
    puts "balance: $added delay buffers in front of clock gates"
    return $added
}

# The nets at the top of the clock trees: those of the clock ports and
# those driven by a buffer on a clock port's net
proc gate_balance_top_nets {block} {
    set top {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        dict set top [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    dict set top [[$output getNet] getName] 1
                }
            }
        }
    }
    return $top
}

# Move a gate's clock pin to the input net of the buffer that drives it
# unless that net is at the top of its tree. A buffer left without a load
# is removed. Returns 1 if the gate moved.
proc hoist_gate {gate top_nets} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set upper [[$driver findITerm A] getNet]
    if {$upper eq "NULL" || [dict exists $top_nets [$upper getName]]} { return 0 }
    $clock_pin disconnect
    $clock_pin connect $upper
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return 1
}

# Whether a pin has a rising arrival of a given clock at a corner
proc gate_balance_arrival_any {pin corner clock} {
    set vertex [lindex [$pin vertices] 0]
    set found 0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\^max $clock \\^ \\(clock prop\\)" [$path tag]]} { set found 1 }
    }
    $paths finish
    return $found
}

# Hold at the scan inputs
#
# The paths into SI pins start and end at registers only, have the whole
# shift period or a full core_clk cycle for setup, and are the paths that
# missed hold at sign-off on R06 (-66.6 ps), where the stock hold repair
# had given up (RSZ-0064). Each round puts one delay buffer in front of
# every SI pin whose hold slack at any corner is below the margin, on a
# net of its own, so that no other load of the launching register sees it.
proc repair_scan_hold {margin_ps buffer max_rounds parasitics} {
    suppress_message RSZ 69
    set block [ord::get_db_block]
    set scan_pins {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend scan_pins [list $inst [get_pins [$inst getName]/SI]]
    }
    set added 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        estimate_parasitics -$parasitics
        sta::worst_slack -min
        set worst ""
        set short {}
        foreach pair $scan_pins {
            lassign $pair inst pin
            set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
            if {$path eq "NULL" || $path eq ""} continue
            set slack [expr {[$path slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < $margin_ps} { lappend short $pair }
        }
        if {$worst eq ""} { error "repair_scan_hold: no scan input has a hold check" }
        puts "scan hold: round $round, worst SI hold slack [format %.1f $worst] ps, [llength $short] below $margin_ps ps"
        if {![llength $short]} break
        foreach pair $short {
            lassign $pair inst pin
            lassign [$inst getLocation] x y
            regsub -all {[^A-Za-z0-9_]} [$inst getName] _ base
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] \
                -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
                -buffer_name scan_hold_${parasitics}_${round}_$base \
                -net_name scan_hold_net_${parasitics}_${round}_$base
        }
        incr added [llength $short]
    }
    puts "scan hold: $added delay buffers in front of SI pins"
    return $added
}

# Strengthen the clock leaves with slow edges
# On R07's tree, with clusters of up to 20 registers over up to 30 um, 23
# register clock pins had edges over the 60 ps limit at the typical corner
# (80.4 ps at worst). Each leaf buffer whose worst sink slew at the slow
# corner is over the limit takes the next larger buffer of the tree's
# list. On R07's tree (placement parasitics) one pass enlarged 6 leaf
# buffers and took the worst leaf edge at the slow corner from 116.6 to
# 83.5 ps, on a leaf that already has the largest buffer. The step runs in the clock tree stage ahead of hold
# repair, and again on the global routes ahead of the hold steps there,
# because a larger leaf clocks its registers earlier and takes hold margin
# from the paths that they launch.
#
# A leaf that is still over the limit with the largest buffer has its
# loads shared out among copies of that buffer on the same input net. The
# gate balance piles hoisted gates onto upper nets: on R17 one BUFx12f
# drove 24 gates over 54 um, with edges of 77.8 ps at the typical corner.
# The loads are cut along the longer side of
# their box into one group for each multiple of the limit, and each
# buffer is placed at its group's centroid. A copy is clocked at about
# the time of the buffer it copies, so the gates keep their balance.
proc repair_clock_leaf_slew {limit_ps sizes parasitics} {
    set block [ord::get_db_block]
    estimate_parasitics -$parasitics
    sta::worst_slack -max
    set scene [sta::find_scene slow]
    set resized 0
    set split 0
    set copies 0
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
        if {$leaf_slew <= $limit_ps} continue
        if {$size < [llength $sizes] - 1} {
            replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
            incr resized
            continue
        }

        # Order the loads along the longer side of their box
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend points [list $iterm $x $y]
        }
        set groups [expr {min(int(ceil($leaf_slew / $limit_ps)), [llength $points])}]
        if {$groups < 2} continue
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]

        # Give each further group a copy of the buffer at its centroid
        set input [[$inst findITerm A] getNet]
        set count [llength $points]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $points [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
            if {$group == 0} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                continue
            }
            incr copies
            set copy [odb::dbInst_create $block [$inst getMaster] clkbuf_split_${parasitics}_$copies]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $input
            set target [odb::dbNet_create $block clknet_split_${parasitics}_$copies]
            $target setSigType CLOCK
            [$copy findITerm Y] connect $target
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $target
            }
        }
        incr split
    }
    puts "clock slew: worst leaf sink slew [format %.1f $worst] ps at slow, $resized leaf buffers enlarged,\
        $split split with $copies copies"
    return [expr {$resized + $copies}]
}
