# Rajah-FHA cell count against the plan

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL cells: $message"
        exit 1
    }
    puts "FAIL cells: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir $project_dir/build/rajah_fha
if {[info exists ::env(BUILD_DIR)]} { set build_dir [file normalize $::env(BUILD_DIR)] }
set placed_database $build_dir/3_place.odb
if {[info exists ::env(CHECK_PLACED_DB)]} { set placed_database [file normalize $::env(CHECK_PLACED_DB)] }
set routed_database $build_dir/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set routed_database [file normalize $::env(CHECK_DB)] }
set plan_file $project_dir/doc/plan.rst
if {[info exists ::env(CHECK_PLAN)]} { set plan_file [file normalize $::env(CHECK_PLAN)] }
set plan_ceiling 1.10
set slvt_limit 0.28

proc stop {message} {
    puts "FAIL cells: $message"
    exit 1
}

# Read the planned count from the plan's size table
if {![file exists $plan_file]} { stop "$plan_file not found" }
set file [open $plan_file]
set plan_text [read $file]
close $file
set section ""
set planned ""
set lines [split $plan_text \n]
foreach line $lines next [lrange $lines 1 end] {
    if {$line ne "" && [regexp {^-{3,}$} $next]} { set section $line }
    if {$section eq "Size" && [regexp {^\s*\* - Planned placed cells\s*$} $line]} {
        if {![regexp {^\s*- ([0-9,]+)\s*$} $next -> planned]} { stop "the row 'Planned placed cells' in $plan_file gives no count" }
    }
}
if {$planned eq ""} { stop "no row 'Planned placed cells' in the Size section of $plan_file" }
set planned_cells [string map {, ""} $planned]
puts "cells: plan of $planned_cells placed cells from [file tail $plan_file]"

# Strip the hierarchy from an instance name, keeping escaped slashes
proc leaf_name {name} {
    return [lindex [regexp -inline {(?:[^/\\]|\\.)*$} $name] 0]
}

set units {u_front u_issue u_datapath u_record_out u_control u_pass_through}

# Find the unit of an instance, with the datapath split into its main parts
proc unit_of {name} {
    set levels [split [string map {\\ ""} $name] /.]
    set unit [lindex $levels 0]
    if {[llength $levels] < 2 || $unit ni $::units} { return "top level" }
    if {$unit eq "u_datapath"} {
        set part [lindex $levels 1]
        if {[string match lanes* $part]} { return "u_datapath lanes" }
        if {$part in {u_reference u_accumulator}} { return "u_datapath $part" }
        return "u_datapath other"
    }
    return $unit
}

# Sort a standard cell by its master and by the name that the flow gave it
proc kind_of {inst master_name qn_nets} {
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} { return flop }
    if {[regexp {^ICG} $master_name]} { return clock_gate }
    if {[regexp {^TIE} $master_name]} { return tie }
    set leaf [leaf_name [$inst getName]]
    if {[regexp {^(clkbuf_|clkload[0-9]|delaybuf_|gate_delay_)} $leaf]} { return clock_tree }
    if {[regexp {^scan_hold_} $leaf]} { return hold_scan }
    if {[regexp {^macro_hold_} $leaf]} { return hold_memory }
    if {[regexp {^hold[0-9]+$} $leaf]} { return hold_stock }
    if {[regexp {^(wire|load_slew|rebuffer|split|clone|max_cap|max_length|fanout)[0-9]+$} $leaf]} { return repair }
    if {[regexp {^(input|output)[0-9]+$} $leaf]} { return port_buffer }
    if {[regexp {^INV} $master_name]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && $input ne "" && [dict exists $qn_nets [$input getNet]]} { return flop_inverter }
        return buffer
    }
    if {[regexp {^(BUF|HB)} $master_name]} { return buffer }
    if {[regexp {^(XOR|XNOR|MAJI?|FA|HA)[0-9]*x} $master_name]} { return sum_carry }
    return logic
}

set kinds {
    flop          "Flops (scan flops)"
    flop_inverter "Inverters at flop outputs (QN only)"
    clock_gate    "Clock gates"
    sum_carry     "Sum and carry cells (XOR, XNOR, MAJ)"
    logic         "Other logic gates"
    buffer        "Buffers and other inverters of synthesis"
    tie           "Tie cells"
    port_buffer   "Port buffers"
    repair        "Repair buffers and gate copies"
    clock_tree    "Clock tree buffers and inverters"
    hold_scan     "Hold buffers at scan inputs"
    hold_stock    "Hold buffers of the stock repair"
    hold_memory   "Hold buffers at memory inputs"
}
set added_kinds {port_buffer repair clock_tree hold_scan hold_stock hold_memory}
set hold_kinds {hold_scan hold_stock hold_memory}

# Count a block's standard cells by kind, unit and threshold flavour
proc count_cells {block label} {
    global kinds
    set cells 0
    set unplaced 0
    set physical 0
    set macros 0
    set by_kind {}
    foreach kind [dict keys $kinds] { dict set by_kind $kind 0 }
    set by_unit {}
    set unit_flops {}
    set flavours {}

    # Follow each flop output through buffers, which repair and hold steps put in front of its inverter
    set qn_nets {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm QN]
            if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $qn_nets $net]} continue
        dict set qn_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            incr physical
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        incr cells
        set kind [kind_of $inst $name $qn_nets]
        dict incr by_kind $kind
        set unit [unit_of [$inst getName]]
        set groups [list $unit]
        if {[string match "u_datapath *" $unit]} { lappend groups u_datapath }
        foreach group $groups {
            dict incr by_unit $group
            if {$kind eq "flop"} { dict incr unit_flops $group }
        }
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} { stop "cell $name has no threshold flavour in its name" }
        dict incr flavours $vt
    }
    puts [format "cells: %s: %d placed standard cells, %d unplaced, %d tap, fill and decap cells, %d memories" \
        $label $cells $unplaced $physical $macros]
    if {$unplaced > 0} { stop "$label: $unplaced standard cells are not placed" }
    if {$cells == 0} { stop "$label: no placed standard cell found" }
    return [dict create cells $cells kind $by_kind unit $by_unit unit_flops $unit_flops flavour $flavours]
}

proc sum_kinds {counts names} {
    set total 0
    foreach name $names { incr total [dict get $counts kind $name] }
    return $total
}

# Read the placed database
puts "cells: reading $placed_database"
if {![file exists $placed_database]} { stop "$placed_database not found" }
set placed_db [odb::dbDatabase_create]
if {[catch {odb::read_db $placed_db $placed_database} message]} { stop "cannot read $placed_database: $message" }
set placed_chip [$placed_db getChip]
if {$placed_chip eq "NULL" || $placed_chip eq ""} { stop "$placed_database holds no design" }
set placed [count_cells [$placed_chip getBlock] placed]

# Read the routed database
puts "cells: reading $routed_database"
if {![file exists $routed_database]} { stop "$routed_database not found" }
if {[catch {read_db $routed_database} message]} { stop "cannot read $routed_database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "$routed_database holds no block" }
set routed [count_cells $block routed]

# Report the cells by kind
puts [format "cells: %-40s %9s %9s" kind placed routed]
dict for {kind title} $kinds {
    puts [format "cells: %-40s %9d %9d" $title [dict get $placed kind $kind] [dict get $routed kind $kind]]
}
puts [format "cells: %-40s %9d %9d" Total [dict get $placed cells] [dict get $routed cells]]

# Report the placed cells and flops by unit
puts [format "cells: %-40s %9s %9s" unit flops placed]
foreach unit {u_front u_issue u_datapath {u_datapath lanes} {u_datapath u_reference} {u_datapath u_accumulator}
        {u_datapath other} u_record_out u_control u_pass_through {top level}} {
    set flops [expr {[dict exists $placed unit_flops $unit] ? [dict get $placed unit_flops $unit] : 0}]
    set count [expr {[dict exists $placed unit $unit] ? [dict get $placed unit $unit] : 0}]
    puts [format "cells: %-40s %9d %9d" $unit $flops $count]
}

# Set the routed count apart from the hold and repair buffers
set placed_cells [dict get $placed cells]
set routed_cells [dict get $routed cells]
set hold [sum_kinds $routed $hold_kinds]
set repair [sum_kinds $routed repair]
set clock_tree [sum_kinds $routed clock_tree]
set synthesized [expr {$placed_cells - [sum_kinds $placed $added_kinds]}]
puts "cells: routed $routed_cells cells: $hold hold buffers ([dict get $routed kind hold_scan] at scan inputs,\
    [dict get $routed kind hold_stock] stock, [dict get $routed kind hold_memory] at memory inputs),\
    $repair repair buffers, $clock_tree clock tree cells,\
    [expr {$routed_cells - $hold - $repair}] without the hold and repair buffers"

# Compare the placed count with the plan, and the SLVT share after routing
set ratio [expr {double($placed_cells) / $planned_cells}]
set slvt [expr {[dict exists $routed flavour SL] ? [dict get $routed flavour SL] : 0}]
set share [expr {double($slvt) / $routed_cells}]
puts "FIGURE planned_cells $planned_cells"
puts "FIGURE placed_cells $placed_cells"
puts "FIGURE placed_cells_to_plan [format %.3f $ratio]"
puts "FIGURE placed_synthesis_cells $synthesized"
puts "FIGURE routed_cells $routed_cells"
puts "FIGURE routed_hold_buffers $hold"
puts "FIGURE routed_repair_buffers $repair"
puts "FIGURE slvt_share_pct [format %.2f [expr {100 * $share}]]"
set failures {}
if {$ratio > $plan_ceiling} {
    lappend failures [format "%d placed cells are %.3f times the plan of %d, above %.2f" \
        $placed_cells $ratio $planned_cells $plan_ceiling]
}
if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.2f%% over the %.0f%% limit" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
if {[llength $failures] > 0} {
    puts "FAIL cells: [join $failures {, }]"
    exit 1
}
puts [format "PASS cells: %d placed cells, %.3f times the plan of %d (at most %.2f); routed %d with %d hold and %d repair buffers; SLVT %.2f%% within %.0f%%" \
    $placed_cells $ratio $planned_cells $plan_ceiling $routed_cells $hold $repair [expr {100 * $share}] [expr {100 * $slvt_limit}]]
exit 0
