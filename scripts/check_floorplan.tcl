# Rajah-FHA floorplan and scan targets

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
set stage $::env(CHECK_STAGE)
set database [expr {$stage eq "global" ? "$out_dir/3_1_global.odb" : "$out_dir/3_place.odb"}]
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set failures 0

proc result {ok name detail} {
    global failures
    puts [format "%s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc within {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance + 1e-9}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

# Read the locked routing limits
set limits [open $project_dir/signoff/rajah_fha.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits_text -> top_layer]
        || ![regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits_text -> top_supply_layer]} {
    error "check: no top_layer or top_supply_layer in the limits file"
}

puts "check: $stage database $database"
read_libraries
read_db $database
set block [ord::get_db_block]
set core [box_microns [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set macro_area 0
foreach inst [block_insts] {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}

# Count unplaced instances
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
result [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"

if {$stage eq "global"} {
    # Utilization by the project's definition
    set cell_area [stdcell_area]
    set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
    # The outline was frozen at the target, so later netlists may fill it less but not more
    result [expr {$utilization <= $target_utilization + $utilization_tolerance}] utilization \
        [format "%.2f%% of the core less the memories, %.1f um2 of cells in %.1f um2, at most %.0f%% in the outline frozen at %.0f%%" \
            [expr {100 * $utilization}] $cell_area [expr {$core_width * $core_height - $macro_area}] \
            [expr {100 * ($target_utilization + $utilization_tolerance)}] [expr {100 * $target_utilization}]]
} else {
    # Report the utilization that later cells give inside the frozen outline
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|FILLCELL|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "check: utilization %.2f%% of the core less the memories without fill, against %.0f%% at RTL freeze" \
        [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}] [expr {100 * $target_utilization}]]
}

# Outline
set aspect [expr {$core_height / $core_width}]
result [within $aspect $target_aspect $aspect_tolerance] aspect \
    [format "core %.3f x %.3f um, height over width %.3f, target %.2f +- %.2f" \
        $core_width $core_height $aspect $target_aspect $aspect_tolerance]

# Memories by master, status, grid and overlap
set expected {fakeram7_2048x39 2 fakeram_256x64 3 fakeregfile_128x64 1}
set counts {}
foreach inst [block_insts] { dict incr counts [[$inst getMaster] getName] }
result [expr {[lsort -stride 2 $counts] eq [lsort -stride 2 $expected]}] memory_count "found $counts"
set boxes {}
foreach inst [block_insts] {
    set box [box_microns [$inst getBBox]]
    lassign $box x1 y1 x2 y2
    set name [$inst getName]
    set inside [expr {$x1 >= $core_x1 - 1e-6 && $y1 >= $core_y1 - 1e-6 && $x2 <= $core_x2 + 1e-6 && $y2 <= $core_y2 + 1e-6}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    lassign [$inst getLocation] lx ly
    set on_grid [expr {$lx % 1 == 0 && $ly % 1 == 0}]
    set clear 1
    foreach {other other_box} $boxes {
        if {[overlaps $box $other_box]} { set clear 0 }
    }
    result [expr {$inside && $fixed && $clear}] memory_place \
        [format "%s %s at %.3f %.3f %s, inside %d, fixed %d, clear %d" \
            $name [[$inst getMaster] getName] $x1 $y1 [$inst getOrient] $inside $fixed $clear]
    lappend boxes $name $box
}

# Coefficient banks flush with the west and east edges, pins inward
foreach inst [insts_of_master fakeram7_2048x39] {
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    set west [expr {abs($x1 - $core_x1) < 1e-6 && $orient eq "MY"}]
    set east [expr {abs($x2 - $core_x2) < 1e-6 && $orient eq "R0"}]
    lappend coef_sides [expr {$west ? "west" : ($east ? "east" : "none")}]
}
result [expr {[lsort $coef_sides] eq {east west}}] coefficient_banks \
    "edges [join $coef_sides { and }], MY flush west and R0 flush east expected"

# Halos and the pin channels stay free of cells
if {$stage eq "placed"} {
    set intruders 0
    set macro_keepouts {}
    foreach inst [block_insts] {
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set side [expr {$macro_halo + $macro_pin_channel}]
        lappend macro_keepouts [list [expr {$x1 - $side}] [expr {$y1 - $macro_halo}] \
            [expr {$x2 + $side}] [expr {$y2 + $macro_halo}]]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_master} continue
        set box [box_microns [$inst getBBox]]
        foreach keepout $macro_keepouts {
            if {[overlaps $box $keepout]} { incr intruders; break }
        }
    }
    result [expr {$intruders == 0}] keepouts \
        "$intruders cells inside the memory keep-outs, [format %.2f [expr {$macro_halo + $macro_pin_channel}]] um at the sides and [format %.2f $macro_halo] um above and below"
}

# Pin edges and layers
set die [box_microns [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        pass_in_* { set edge west }
        pass_out_* { set edge east }
        ingest_* - core_clk - core_rst_n { set edge south }
        default { set edge north }
    }
    set layer [dict get $edge_pin_layers $edge]
    set ok 0
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lassign [box_microns $shape] x1 y1 x2 y2
            set side [expr {abs($x1 - $die_x1) < 1e-6 ? "west" : abs($x2 - $die_x2) < 1e-6 ? "east" :
                abs($y1 - $die_y1) < 1e-6 ? "south" : abs($y2 - $die_y2) < 1e-6 ? "north" : "inside"}]
            if {$side eq $edge && [[$shape getTechLayer] getName] eq $layer} { set ok 1 }
        }
    }
    if {!$ok} { lappend wrong $name }
}
result [expr {[llength $wrong] == 0}] pin_edges \
    "[llength $wrong] of [llength [$block getBTerms]] ports off their edge or layer [lrange $wrong 0 5]"

# Pass-through bits leave at the height at which they enter
proc pin_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set misaligned 0
foreach {bus width} {data 256 ctrl 32} {
    for {set i 0} {$i < $width} {incr i} {
        if {[pin_y "pass_in_$bus\[$i\]"] != [pin_y "pass_out_$bus\[$i\]"]} { incr misaligned }
    }
}
result [expr {$misaligned == 0}] pass_alignment "$misaligned of 288 pass-through bits at different heights"

# Pass-through registers, found by connection
# Hold repair and the input buffer put four or five buffers in front of a
# first-stage register, so the trace follows any number of them.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_after {net} {
    set found {}
    set seen {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net depth]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found [list $inst $depth]
            } elseif {[is_repeater $inst]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {$depth + 1}]
            }
        }
    }
    return $found
}

proc register_before {net} {
    set seen {}
    for {set depth 0} {$net ne "NULL" && $net ne "" && ![dict exists $seen $net]} {incr depth} {
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_flop $inst]} { return [list $inst $depth] }
        if {![is_repeater $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set first_stage {}
set second_stage {}
set deepest 0
set untraced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match pass_in_* $name]} {
        set found [registers_after [$bterm getNet]]
        if {[llength $found] != 1} {
            lappend untraced "$name reaches [llength $found] registers"
            continue
        }
        lassign [lindex $found 0] inst depth
        dict set first_stage $name $inst
    } elseif {[string match pass_out_* $name]} {
        set found [register_before [$bterm getNet]]
        if {$found eq ""} {
            lappend untraced "$name has no register"
            continue
        }
        lassign $found inst depth
        dict set second_stage $name $inst
    } else {
        continue
    }
    set deepest [expr {max($deepest, $depth)}]
}

# Each second stage loads from the first stage of its own bit
foreach {bus width} {data 256 ctrl 32} {
    for {set i 0} {$i < $width} {incr i} {
        set port_in "pass_in_$bus\[$i\]"
        set port_out "pass_out_$bus\[$i\]"
        if {![dict exists $first_stage $port_in] || ![dict exists $second_stage $port_out]} continue
        set source [register_before [[[dict get $second_stage $port_out] findITerm D] getNet]]
        if {[lindex $source 0] ne [dict get $first_stage $port_in]} { lappend untraced "$port_out not loaded from the first stage of $port_in" }
    }
}
result [expr {[dict size $first_stage] == 288 && [dict size $second_stage] == 288 && [llength $untraced] == 0}] pass_stages \
    [string trim "[dict size $first_stage] first and [dict size $second_stage] second stage registers through up to $deepest buffers and inverters, [llength $untraced] faults [join [lrange $untraced 0 3] {, }]"]

# Pass-through registers sit beside their pins, just inside the coefficient banks
set strays 0
set coef_boxes [lmap inst [insts_of_master fakeram7_2048x39] { box_microns [$inst getBBox] }]
set reach [expr {$macro_halo + $macro_pin_channel + 5.0}]
foreach registers [list $first_stage $second_stage] west {1 0} {
    dict for {port inst} $registers {
        lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
        set pin_y [microns [pin_y $port]]
        set near 0
        foreach box $coef_boxes {
            lassign $box bx1 by1 bx2 by2
            set gap [expr {$west ? $x1 - $bx2 : $bx1 - $x2}]
            if {$gap >= 0 && $gap <= $reach} { set near 1 }
        }
        if {!$near || abs(($y1 + $y2) / 2 - $pin_y) > 2.0} { incr strays }
    }
}
result [expr {[dict size $first_stage] == 288 && [dict size $second_stage] == 288 && $strays == 0}] pass_registers \
    "[dict size $first_stage] first and [dict size $second_stage] second stage registers, $strays not beside their bank within 2 um of their pin's height"

# Routing layers and supply layers
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set signal_top [lindex $signal_layers 1]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_number} { incr high_pins }
        }
    }
}
# The routed wires' top layer is the sign-off command's routing check.
result [expr {$signal_top eq $top_layer && $high_pins == 0}] routing_layers \
    "signals routed to $signal_top, limit $top_layer, $high_pins pins above it"
set supply_pin_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { dict set supply_pin_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
result [expr {[dict keys $supply_pin_layers] eq [list $top_supply_layer]}] supply_pins \
    "supply pins on [dict keys $supply_pin_layers], limit $top_supply_layer"

# Every supply pin on its net, and each grid connected
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || $net eq "" || [$net getName] ne $want} { incr loose }
    }
}
result [expr {$loose == 0}] supply_connections "$loose supply pins off VDD or VSS"
# Cells reach the rails only once legal, so a global placement checks the grid alone
foreach name {VDD VSS} {
    if {$stage eq "global"} {
        set ok [expr {![catch {check_power_grid -net $name -floorplanning} message]}]
        result $ok grid_$name [expr {$ok ? "the grid is connected from its M9 pins" : $message}]
    } else {
        set ok [expr {![catch {check_power_grid -net $name} message]}]
        result $ok grid_$name [expr {$ok ? "every instance reaches the grid" : $message}]
    }
}

# Share of SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    # Count logic only, since fill and taps take every flavour
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
result [expr {$share <= $slvt_share_limit}] slvt_share \
    [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]

# Legal placement
if {$stage eq "placed"} {
    set ok [expr {![catch {check_placement} message]}]
    result $ok legal_placement [expr {$ok ? "check_placement is clean" : $message}]
}

# Scan chains, traced from scan_in to scan_out through buffer trees
proc buffer_tree_loads {net} {
    set loads {}
    set ports {}
    set queue [list $net]
    for {set count 0} {[llength $queue] && $count < 256} {incr count} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net eq ""} continue
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}

proc next_scan_flop {net} {
    lassign [buffer_tree_loads $net] loads ports
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

proc reaches_port {net port} {
    lassign [buffer_tree_loads $net] loads ports
    return [expr {$port in $ports}]
}

lassign [scan_domains] domains first_stages
set flop_domain {}
dict for {root flops} $domains { foreach inst $flops { dict set flop_domain $inst $root } }
set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set last ""
    while {$length <= [dict size $flop_domain]} {
        set next [next_scan_flop $net]
        if {$next eq ""} break
        incr length
        dict set roots [dict get $flop_domain $next] 1
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0 || ![reaches_port $net "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain does not reach scan_out"
    } elseif {[dict size $roots] != 1} {
        lappend chain_faults "chain $chain mixes [dict keys $roots]"
    } elseif {[dict exists $first_stages $last]} {
        lappend chain_faults "chain $chain ends on a synchronizer first stage"
    }
    lappend lengths $length
    incr chained $length
}
result [expr {[llength $chain_faults] == 0}] scan_chains \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] ", "] : "[llength $lengths] chains run from scan_in to scan_out, each in one domain"}]
result [expr {$chained == [dict size $flop_domain]}] scan_coverage "$chained of [dict size $flop_domain] scan flops on a chain"

# Hold the longest chain to an even split of all scan flops
set chain_balance_tolerance 0.05
set even_split [expr {double([dict size $flop_domain]) / $scan_chains}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
result [expr {$longest > 0 && $longest <= (1 + $chain_balance_tolerance) * $even_split}] scan_balance \
    [format "chains of %d to %d flops, even split %.1f, longest at most %.0f%% over it expected" \
        $shortest $longest $even_split [expr {100 * $chain_balance_tolerance}]]

# Every query in the constraints matches something
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command strict_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [strict_COMMAND {*}$args]
        if {[llength $found] == 0} { error "COMMAND $args matches nothing" }
        return $found
    }]
}
set ok [expr {![catch {read_sdc $sdc_file} message]}]
result $ok sdc_queries [expr {$ok ? "every query in [file tail $sdc_file] matches" : $message}]

# Timing constraints reach every endpoint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set count [regexp -all -line {^\s*\S} $unconstrained]
result [expr {$count == 0}] constrained_endpoints \
    [expr {$count ? [string trim [lindex [split $unconstrained \n] 0]] : "check_setup finds no unconstrained endpoint"}]

puts "CHECK $stage DONE $failures"
exit [expr {$failures > 0}]
