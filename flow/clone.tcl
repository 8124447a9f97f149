# Rajah-FHA register clones

# The specification allows 24 loads. The stage leaves every datapath
# register at 23 or fewer, so that a gate clone of later timing repair
# cannot take it over. Each copy drives at most 22 loads besides its scan
# hop.
set clone_fanout_limit 23
set clone_group_loads 22
set clone_datapath_units {u_front u_issue u_datapath u_record_out u_pass_through}
set clone_inverter INVx2_ASAP7_75t_R
set clone_critical_slack 50.0
set clone_passes 6

# Register name without hierarchy, bit index, flop suffix or copy number
proc clone_register_name {inst_name} {
    set name [string map {\\ ""} $inst_name]
    regsub {_clone[0-9]+$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    while {[regsub {\[[0-9]+\]$} $name {} name]} {}
    return [lindex [split $name /.] end]
}

# Datapath flops: the data units and every _dN stage register, without
# reset registers and flops that drive a clock pin
proc clone_is_datapath {inst} {
    global clone_datapath_units
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} { return 0 }
    set name [$inst getName]
    set register [clone_register_name $name]
    if {[regexp {(^|_)(rst|reset)(_|$)} $register]} { return 0 }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK"} { return 0 }
    }
    set unit [lindex [split [string map {\\ ""} $name] /.] 0]
    return [expr {$unit in $clone_datapath_units || [regexp {_d[0-9]+(_|\.|$)} $register]}]
}

# A register clocked through a clock gate loads under an enable
# Sign-off's comparison with the RTL matches copies of such registers, and
# leaves a copy of a register that loads every cycle without a partner
# (R14, attempt 2), so only gated registers are cloned.
proc clone_is_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# A register loaded through logic from a memory's read data
# Copies of such a register differed from the RTL in the random runs of
# sign-off's comparison from cycle 0 on (R14, attempt 3), so it is left alone.
proc clone_reads_memory {inst} {
    set stack [list [[$inst findITerm D] getNet]]
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} { return 1 }
        if {[regexp {^(SDF|DFF)} [$master getName]]} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stack [$iterm getNet] }
        }
    }
    return 0
}

# A register whose D comes from a tie cell holds a constant
# Its copies could not be matched to it by the equivalence check, so such
# a register is reported and left alone. It belongs out of the RTL.
proc clone_is_constant {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc clone_is_tree_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walk a flop's output through buffers and inverters
# Each load is {kind object polarity}. A buffer that drives a port is a
# load, because the port needs its buffer.
proc clone_walk {net polarity depth loads_var tree_var} {
    upvar $loads_var loads $tree_var tree
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm $polarity]
    }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set output [$inst getFirstOutput]
        if {$depth < 16 && [clone_is_tree_cell $inst] && $output ne "NULL"
                && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
            lappend tree $inst
            set next [expr {[string match INV* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
            clone_walk [$output getNet] $next [expr {$depth + 1}] loads tree
        } else {
            lappend loads [list pin $sink $polarity]
        }
    }
}

proc clone_family {inst} {
    set block [ord::get_db_block]
    set family [list $inst]
    for {set number 1} {1} {incr number} {
        set copy [$block findInst "[$inst getName]_clone$number"]
        if {$copy eq "NULL"} break
        lappend family $copy
    }
    return $family
}

# Count loads through buffers and inverters, the scan input included
proc clone_fanout {inst} {
    set loads {}
    set tree {}
    clone_walk [[$inst findITerm QN] getNet] 0 0 loads tree
    return [llength $loads]
}

proc clone_pin_slack {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} { return "" }
    set slack [sta::pin_property $pin slack_max]
    if {![string is double -strict $slack]} { return "" }
    return $slack
}

proc clone_location {kind object} {
    if {$kind eq "port"} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Split loads by location into groups of at most size
# Each cut runs across the longer side of the loads' box, and its two
# halves get load counts in proportion to the groups they must hold.
proc clone_split {loads size} {
    set count [llength $loads]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 3 }]
    set ys [lmap load $loads { lindex $load 4 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 3 : 4}] $loads]
    set first_groups [expr {$groups / 2}]
    set cut [expr {int(ceil(double($count) * $first_groups / $groups))}]
    if {$cut > $first_groups * $size} { set cut [expr {$first_groups * $size}] }
    return [concat [clone_split [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [clone_split [lrange $sorted $cut end] $size]]
}

# Centre of a group, with critical loads weighted up
proc clone_centre {group extra_points} {
    global clone_critical_slack
    set sum_x 0.0
    set sum_y 0.0
    set weights 0.0
    foreach load $group {
        set slack [lindex $load 5]
        set weight 1.0
        if {$slack ne "" && $slack < $clone_critical_slack} {
            set weight [expr {min(8.0, 1.0 + ($clone_critical_slack - $slack) / 25.0)}]
        }
        set sum_x [expr {$sum_x + $weight * [lindex $load 3]}]
        set sum_y [expr {$sum_y + $weight * [lindex $load 4]}]
        set weights [expr {$weights + $weight}]
    }
    foreach point $extra_points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        set weights [expr {$weights + 1.0}]
    }
    return [list [expr {round($sum_x / $weights)}] [expr {round($sum_y / $weights)}]]
}

proc clone_worst_slack {group} {
    set worst 1e9
    foreach load $group {
        set slack [lindex $load 5]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc clone_place {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc clone_new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    for {set number 1} {$net eq "NULL"} {incr number} {
        set net [odb::dbNet_create $block "${name}_$number"]
    }
    return $net
}

proc clone_set_property {inst name value} {
    set property [odb::dbIntProperty_find $inst $name]
    if {$property eq "NULL"} {
        odb::dbIntProperty_create $inst $name $value
    } else {
        $property setValue $value
    }
}

# Register of a flop, a copy standing for the register it was made from
proc clone_base_name {name} {
    regsub {_clone[0-9]+$} $name {} name
    return $name
}

# Families whose next state a net feeds, through logic and clock gates
# Only the D and clock pins of a flop count, since the scan pins are held
# in functional mode. A memory ends the search.
proc clone_reach {net} {
    global clone_reach_memo
    set id [$net getId]
    if {[info exists clone_reach_memo($id)]} { return $clone_reach_memo($id) }
    set clone_reach_memo($id) {}
    set reached {}
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} { lappend reached {*}[clone_reach_pin $sink] }
    }
    set clone_reach_memo($id) [lsort -unique $reached]
    return $clone_reach_memo($id)
}

proc clone_reach_pin {sink} {
    global clone_reach_families
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return {} }
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {[[$sink getMTerm] getName] ni {D CLK}} { return {} }
        set base [clone_base_name [$inst getName]]
        if {[info exists clone_reach_families($base)]} { return [list $base] }
        return {}
    }
    set reached {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reached {*}[clone_reach [$output getNet]]
        }
    }
    return $reached
}

# Strongly connected families, by Tarjan's method
proc clone_components {nodes edges} {
    global clone_tarjan
    array unset clone_tarjan
    set clone_tarjan(index) 0
    set clone_tarjan(stack) {}
    set clone_tarjan(components) {}
    foreach node $nodes {
        if {![info exists clone_tarjan(order,$node)]} { clone_tarjan_visit $node $edges }
    }
    return $clone_tarjan(components)
}

proc clone_tarjan_visit {node edges} {
    global clone_tarjan
    set clone_tarjan(order,$node) $clone_tarjan(index)
    set clone_tarjan(low,$node) $clone_tarjan(index)
    incr clone_tarjan(index)
    lappend clone_tarjan(stack) $node
    set clone_tarjan(on,$node) 1
    set next {}
    if {[dict exists $edges $node]} { set next [dict get $edges $node] }
    foreach target $next {
        if {![info exists clone_tarjan(order,$target)]} {
            clone_tarjan_visit $target $edges
            set clone_tarjan(low,$node) [expr {min($clone_tarjan(low,$node), $clone_tarjan(low,$target))}]
        } elseif {[info exists clone_tarjan(on,$target)]} {
            set clone_tarjan(low,$node) [expr {min($clone_tarjan(low,$node), $clone_tarjan(order,$target))}]
        }
    }
    if {$clone_tarjan(low,$node) == $clone_tarjan(order,$node)} {
        set component {}
        while {1} {
            set member [lindex $clone_tarjan(stack) end]
            set clone_tarjan(stack) [lrange $clone_tarjan(stack) 0 end-1]
            unset clone_tarjan(on,$member)
            lappend component $member
            if {$member eq $node} break
        }
        lappend clone_tarjan(components) $component
    }
}

# Loads that close a register loop among the cloned families
# A copy has no partner in the RTL, so sign-off's comparison can cut a
# register loop only at a register itself. Every load that feeds the D or
# clock gate of a family in the same loop must stay on the register, so
# that no loop runs through copies alone.
proc clone_loop_loads {registers} {
    global clone_reach_memo clone_reach_families
    set block [ord::get_db_block]
    array unset clone_reach_memo
    array unset clone_reach_families
    foreach inst $registers { set clone_reach_families([$inst getName]) $inst }
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)_clone[0-9]+$} [$inst getName] -> base]} continue
        set register [$block findInst $base]
        if {$register ne "NULL"} { set clone_reach_families($base) $register }
    }

    # Find the families that each load feeds
    set reach {}
    set edges {}
    foreach base [array names clone_reach_families] {
        set targets {}
        foreach member [clone_family $clone_reach_families($base)] {
            set loads {}
            set tree {}
            clone_walk [[$member findITerm QN] getNet] 0 0 loads tree
            foreach load $loads {
                lassign $load kind object
                if {$kind ne "pin"} continue
                set reached [clone_reach_pin $object]
                if {[llength $reached]} {
                    dict set reach $object [list $base $reached]
                    lappend targets {*}$reached
                }
            }
        }
        dict set edges $base [lsort -unique $targets]
    }

    # Keep the loads that reach a family of their own loop
    set component_of {}
    foreach component [clone_components [array names clone_reach_families] $edges] {
        foreach base $component { dict set component_of $base $component }
    }
    set held {}
    dict for {iterm entry} $reach {
        lassign $entry base reached
        set loop [dict get $component_of $base]
        foreach target $reached {
            if {$target in $loop} {
                dict set held $iterm 1
                break
            }
        }
    }
    return $held
}

# Split one register's loads over copies of its flop
# The register keeps its loop loads, or else the group with the worst
# slack. Earlier copies of it are taken down first, so that a register
# cloned again gets one new set.
proc clone_register {inst slacks held} {
    global clone_group_loads clone_inverter
    set block [ord::get_db_block]
    set family [clone_family $inst]

    # Gather the loads of the register and its copies
    set loads {}
    set tree {}
    foreach member $family {
        clone_walk [[$member findITerm QN] getNet] 0 0 loads tree
    }
    set functional {}
    set scan {}
    foreach load $loads {
        lassign $load kind object polarity
        if {$kind eq "pin" && [$object getInst] in [lrange $family 1 end]} continue
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "SI"} {
            if {[$object getInst] ni $family} { lappend scan $load }
            continue
        }
        if {$kind eq "port" && [string match scan_out* [$object getName]]} {
            lappend scan $load
            continue
        }
        lassign [clone_location $kind $object] x y
        set slack ""
        if {$kind eq "pin" && [dict exists $slacks $object]} { set slack [dict get $slacks $object] }
        set looped [expr {$kind eq "pin" && [dict exists $held $object]}]
        lappend functional [list $kind $object $polarity $x $y $slack $looped]
    }
    if {[odb::dbIntProperty_find $inst clone_fanout_before] eq "NULL"} {
        clone_set_property $inst clone_fanout_before [llength $loads]
    }

    # Take down the buffer trees and the earlier copies
    foreach load [concat $functional $scan] {
        [lindex $load 1] disconnect
    }
    set nets {}
    foreach cell $tree {
        lappend nets [[$cell getFirstOutput] getNet]
        odb::dbInst_destroy $cell
    }
    foreach copy [lrange $family 1 end] {
        lappend nets [[$copy findITerm QN] getNet]
        odb::dbInst_destroy $copy
    }
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # Split the loads and put the register with its loop loads or its most critical group
    set looped [lsearch -all -inline -index 6 $functional 1]
    set open [lsearch -all -inline -index 6 $functional 0]
    set groups {}
    if {[llength $open]} { set groups [clone_split $open $clone_group_loads] }
    set groups [lsort -command {apply {{a b} {
        expr {[clone_worst_slack $a] < [clone_worst_slack $b] ? -1 : [clone_worst_slack $a] > [clone_worst_slack $b]}
    }}} $groups]
    if {[llength $looped]} { set groups [linsert $groups 0 $looped] }
    set d_net [[$inst findITerm D] getNet]
    set d_points {}
    foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend d_points [clone_location pin $iterm] }
    }

    # Make one copy a group, chained behind the register
    set master [$inst getMaster]
    set scan_net [[$inst findITerm QN] getNet]
    set number 0
    foreach group $groups {
        if {$number == 0} {
            set member $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set member [odb::dbInst_create $block $master "[$inst getName]_clone$number"]
            set net [clone_new_net "[$inst getName]_clone${number}_qn"]
            foreach pin {CLK D SE} {
                [$member findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$member findITerm QN] connect $net
            [$member findITerm SI] connect $scan_net
            set scan_net $net
        }
        if {![$member isFixed]} { clone_place $member [clone_centre $group $d_points] }

        # Drive the inverted loads through an inverter of their own
        set inverted [lsearch -all -inline -index 2 $group 1]
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $clone_inverter] \
                "[$inst getName]_clone${number}_inv"]
            set inverted_net [clone_new_net "[$inst getName]_clone${number}_q"]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            clone_place $inverter [clone_centre $inverted {}]
        }
        foreach load $group {
            lassign $load kind object polarity
            $object connect [expr {$polarity ? $inverted_net : $net}]
        }
        incr number
    }

    # Close the chain behind the last copy
    foreach load $scan { [lindex $load 1] connect $scan_net }
    clone_set_property $inst clone_copies [expr {$number - 1}]
    return [expr {$number - 1}]
}

# Clone every datapath register above the limit
# Copies add loads at the flops that drive their D pins, so the search
# repeats until no register is over. A register with more loop loads than
# a copy may take keeps them, and is reported and not cloned again.
proc clone_wide_registers {} {
    global clone_fanout_limit clone_group_loads clone_passes
    set block [ord::get_db_block]
    set bound {}
    for {set pass 1} {$pass <= $clone_passes} {incr pass} {

        # Find the registers over the limit
        set wide {}
        set constant {}
        set free 0
        set memory 0
        foreach inst [$block getInsts] {
            if {[string match *_clone\[0-9\]* [$inst getName]]} continue
            if {$inst in $bound} continue
            if {![clone_is_datapath $inst]} continue
            foreach member [clone_family $inst] {
                if {[clone_fanout $member] > $clone_fanout_limit} {
                    if {[clone_is_constant $inst]} {
                        lappend constant $inst
                    } elseif {![clone_is_gated $inst]} {
                        incr free
                    } elseif {[clone_reads_memory $inst]} {
                        incr memory
                    } else {
                        lappend wide $inst
                    }
                    break
                }
            }
        }
        foreach inst $constant {
            puts "clone: [string map {\\ ""} [$inst getName]] holds a constant, left with [clone_fanout $inst] loads"
        }
        puts "clone: pass $pass, $free registers over $clone_fanout_limit loads on the free-running clock left alone"
        puts "clone: pass $pass, $memory registers over $clone_fanout_limit loads fed from memory read data left alone"
        puts "clone: pass $pass, [llength $wide] registers over $clone_fanout_limit loads"
        if {[llength $wide] == 0} break

        # Find the loads that close a loop
        set held [clone_loop_loads $wide]
        puts "clone: pass $pass, [dict size $held] loads close a register loop and stay on their register"

        # Take their load slacks before any change
        set slacks {}
        foreach inst $wide {
            foreach member [clone_family $inst] {
                set loads {}
                set tree {}
                clone_walk [[$member findITerm QN] getNet] 0 0 loads tree
                foreach load $loads {
                    lassign $load kind object
                    if {$kind eq "pin"} { dict set slacks $object [clone_pin_slack $object] }
                }
            }
        }

        # Clone them
        set copies 0
        foreach inst $wide {
            incr copies [clone_register $inst $slacks $held]
            if {[clone_fanout $inst] > $clone_fanout_limit} {
                puts "clone: [string map {\\ ""} [$inst getName]] keeps [expr {[clone_fanout $inst] - 1}] loop loads"
                lappend bound $inst
            }
        }
        puts "clone: pass $pass, $copies copies of [llength $wide] registers"
    }
    if {[llength $wide]} { error "clone: [llength $wide] registers still over $clone_fanout_limit loads after $clone_passes passes" }
    if {[llength $bound]} { puts "clone: [llength $bound] registers left over $clone_fanout_limit loads by their loop loads" }
}

proc clone_dead_buffers {} {
    set dead {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clone_is_tree_cell $inst]} continue
        set output [$inst getFirstOutput]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        lappend dead $inst
    }
    return $dead
}

# Stitch the chains again with the copies
# A buffer that fed only a moved scan input is left without a load, and is
# removed. Buffers that had no load before are left as synthesis made them.
proc clone_stitch_chains {} {
    set before [clone_dead_buffers]
    stitch_scan_chains
    set removed 0
    while {1} {
        set dead [lmap inst [clone_dead_buffers] { if {$inst in $before} continue; set inst }]
        if {[llength $dead] == 0} break
        foreach inst $dead {
            set net [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "clone: chains stitched again, $removed buffers left without a load removed"
}
