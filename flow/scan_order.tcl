# Rajah-FHA scan order after the clock tree

# Order a domain's flops again once the tree is built, leaf net by leaf net
# The leaf buffers are taken in strips of equal flop count, two to a chain,
# down the first and up the second, so that every chain starts and ends at
# the north edge beside the scan pins. Inside each leaf the flops are
# chained from the nearest one onwards. Only the hop from one leaf to the
# next then sees the skew between two leaf buffers.
proc order_chains_by_leaf {flops count first_stages} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set placed {}
    dict for {net members} $leaves {
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        lassign [[$driver getInst] getLocation] x y
        lappend placed [list $net $x $y [llength $members]]
    }
    set placed [lsort -integer -index 1 $placed]

    # Split the leaves into strips by flop count
    set strips [expr {2 * $count}]
    set total [llength $flops]
    set columns {}
    set column {}
    set filled 0
    foreach item $placed {
        lappend column $item
        incr filled [lindex $item 3]
        if {[llength $columns] < $strips - 1 && $filled >= ([llength $columns] + 1) * $total / double($strips)} {
            lappend columns $column
            set column {}
        }
    }
    lappend columns $column

    # Walk the strips, down and up in turn, and chain each leaf's flops
    set order {}
    set last_x 0
    set last_y 0
    set strip 0
    foreach column $columns {
        set column [lsort -integer -index 2 $column]
        if {$strip % 2 == 0} { set column [lreverse $column] }
        incr strip
        foreach item $column {
            set left {}
            foreach inst [dict get $leaves [lindex $item 0]] {
                lassign [$inst getLocation] x y
                lappend left [list $inst $x $y]
            }
            while {[llength $left]} {
                set best 0
                set best_distance -1
                set index 0
                foreach entry $left {
                    set distance [expr {abs([lindex $entry 1] - $last_x) + abs([lindex $entry 2] - $last_y)}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                lassign [lindex $left $best] inst last_x last_y
                lappend order $inst
                set left [lreplace $left $best $best]
            }
        }
    }

    # Cut the order into chains that differ by one flop at most
    set chains {}
    set total [llength $order]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $order $first $last]

        # Move a synchronizer first stage away from the chain's end
        set end [expr {[llength $members] - 1}]
        for {set i $end} {$i >= 0 && [dict exists $first_stages [lindex $members $end]]} {incr i -1} {
            if {![dict exists $first_stages [lindex $members $i]]} {
                set swap [lindex $members $i]
                lset members $i [lindex $members $end]
                lset members $end $swap
            }
        }
        lappend chains $members
    }
    return $chains
}

# Net that a scan input port drives, behind its port buffer if it has one
proc scan_entry_net {port} {
    set net [net_of_port $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Remove the buffers and inverters that a list of nets has left driving nothing
proc remove_dead_buffers {net_names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $net_names]} {
        set net_names [lassign $net_names name]
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq ""} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend net_names [$input getName] }
    }
    return $removed
}

# Stitch the chains again by leaf net, after the clock tree
proc restitch_scan_chains {} {
    global scan_chains ring_scan_chains report_dir
    lassign [scan_domains] domains first_stages
    set core_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $ring_scan_chains} { lappend core_chains $chain }
    }
    set plan [list core_clk $core_chains ring_clk $ring_scan_chains]
    set block [ord::get_db_block]
    set report [open $report_dir/scan_chains_tree.txt w]
    puts $report "chain domain length leaf_hops first last"
    set all_hops 0
    set all_flops 0
    set vacated {}
    dict for {root numbers} $plan {
        set chains [order_chains_by_leaf [dict get $domains $root] [llength $numbers] $first_stages]
        foreach number $numbers order $chains {
            set previous [scan_entry_net "scan_in\[$number\]"]
            set previous_leaf ""
            set hops 0
            foreach inst $order {
                set si [$inst findITerm SI]
                lappend vacated [[$si getNet] getName]
                $si disconnect
                $si connect $previous
                set leaf [[$inst findITerm CLK] getNet]
                if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops }
                set previous_leaf $leaf
                set previous [[$inst findITerm QN] getNet]
            }

            # Hand the chain's end to the output port, through its buffer if it has one
            set port [$block findBTerm "scan_out\[$number\]"]
            set driver [driver_of [$port getNet]]
            if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set input [[$driver getInst] findITerm A]
                lappend vacated [[$input getNet] getName]
                $input disconnect
                $input connect $previous
            } else {
                set old [$port getNet]
                $port disconnect
                $port connect $previous
                remove_dead_tie $old
            }
            puts $report "$number $root [llength $order] $hops [[lindex $order 0] getName] [[lindex $order end] getName]"
            incr all_hops $hops
            incr all_flops [llength $order]
        }
    }
    close $report
    set removed [remove_dead_buffers [lsort -unique $vacated]]
    puts [exec cat $report_dir/scan_chains_tree.txt]
    puts "scan: chains stitched by leaf, $all_hops of $all_flops shift hops between leaf nets, $removed dead buffers removed"
}
