# Rajah-FHA scan insertion

proc is_flop {inst} {
    return [regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Replace each plain flop by the scan flop of the same drive and flavour
# The scan input is looped back to the flop's own output until the chains
# are stitched after placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [net_of_port scan_en]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
            lappend flops $inst $drive $vt
        }
    }
    foreach {inst drive vt} $flops {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL" || $master eq ""} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    }
    puts "scan: [expr {[llength $flops] / 3}] flops swapped for scan flops"
}

# Name the clock port that reaches a clock pin through buffers and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL" || $input eq ""} { set input [$inst findITerm A] }
        if {$input eq "NULL" || $input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Find the source of a data pin behind buffers and inverters
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return "" }
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[is_flop $inst]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Sort the scan flops by clock domain and mark synchronizer first stages
proc scan_domains {} {
    set domains {}
    set first_stages {}
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} { error "scan: no clock port reaches [$inst getName]" }
        dict lappend domains $root $inst
        dict set flops $inst $root
    }
    dict for {inst root} $flops {
        set source [data_source [$inst findITerm D]]
        lassign $source kind what
        if {($kind eq "port" && $what in {core_rst_n ring_rst_n})
                || ($kind eq "flop" && [dict get $flops $what] ne $root)} {
            dict set first_stages $inst 1
        }
    }
    return [list $domains $first_stages]
}

# Order a domain's flops in vertical strips, one strip a chain
proc order_chains {flops count first_stages} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lsort -integer -index 2 [lrange $placed $first $last]]
        if {$chain % 2} { set strip [lreverse $strip] }
        set order [lmap item $strip { lindex $item 0 }]

        # Move a synchronizer first stage away from the chain's end
        set end [expr {[llength $order] - 1}]
        for {set i $end} {$i >= 0 && [dict exists $first_stages [lindex $order $end]]} {incr i -1} {
            if {![dict exists $first_stages [lindex $order $i]]} {
                set swap [lindex $order $i]
                lset order $i [lindex $order $end]
                lset order $end $swap
            }
        }
        lappend chains $order
    }
    return $chains
}

# Stitch the chains by location
proc stitch_scan_chains {} {
    global scan_chains ring_scan_chains report_dir
    lassign [scan_domains] domains first_stages
    set core_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain ni $ring_scan_chains} { lappend core_chains $chain }
    }
    foreach root [dict keys $domains] {
        if {$root ni {core_clk ring_clk}} { error "scan: flops clocked from $root" }
    }
    set plan [list core_clk $core_chains ring_clk $ring_scan_chains]
    set block [ord::get_db_block]
    set report [open $report_dir/scan_chains.txt w]
    puts $report "chain domain length first last"
    dict for {root numbers} $plan {
        set chains [order_chains [dict get $domains $root] [llength $numbers] $first_stages]
        foreach number $numbers order $chains {
            set previous [net_of_port "scan_in\[$number\]"]
            foreach inst $order {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            set port [$block findBTerm "scan_out\[$number\]"]
            set old [$port getNet]
            $port disconnect
            $port connect $previous
            remove_dead_tie $old
            puts $report "$number $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        }
    }
    close $report
    puts [exec cat $report_dir/scan_chains.txt]
}

# Remove a tie cell or buffer that drives nothing once a port has left its net
# A buffer left without loads is removed too and its input net followed,
# since buffer_ports puts one between a scan-out port and its tie (R13
# found 16 such buffers on R09's routes).
proc remove_dead_tie {net} {
    if {$net eq "NULL" || $net eq ""} return
    if {[llength [$net getBTerms]]} return
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} return
    }
    if {$driver ne "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            remove_dead_tie $input
            return
        }
    }
    odb::dbNet_destroy $net
}
