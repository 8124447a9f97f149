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

# Split one register's loads over copies of its flop
# The register keeps the group with the worst slack. Earlier copies of it
# are taken down first, so that a register cloned again gets one new set.
proc clone_register {inst slacks} {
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
        lappend functional [list $kind $object $polarity $x $y $slack]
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

    # Split the loads and put the register with its most critical group
    set groups [clone_split $functional $clone_group_loads]
    set groups [lsort -command {apply {{a b} {
        expr {[clone_worst_slack $a] < [clone_worst_slack $b] ? -1 : [clone_worst_slack $a] > [clone_worst_slack $b]}
    }}} $groups]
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
# repeats until no register is over.
proc clone_wide_registers {} {
    global clone_fanout_limit clone_passes
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $clone_passes} {incr pass} {

        # Find the registers over the limit
        set wide {}
        set constant {}
        foreach inst [$block getInsts] {
            if {[string match *_clone\[0-9\]* [$inst getName]]} continue
            if {![clone_is_datapath $inst]} continue
            foreach member [clone_family $inst] {
                if {[clone_fanout $member] > $clone_fanout_limit} {
                    if {[clone_is_constant $inst]} {
                        lappend constant $inst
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
        puts "clone: pass $pass, [llength $wide] registers over $clone_fanout_limit loads"
        if {[llength $wide] == 0} break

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
        foreach inst $wide { incr copies [clone_register $inst $slacks] }
        puts "clone: pass $pass, $copies copies of [llength $wide] registers"
    }
    if {[llength $wide]} { error "clone: [llength $wide] registers still over $clone_fanout_limit loads after $clone_passes passes" }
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
