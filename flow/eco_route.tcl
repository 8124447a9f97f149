# Rajah-FHA routed ECO for hold and slew

source $::env(FLOW_DIR)/setup.tcl
load_stage $out_dir/5_route.odb 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Settings
set eco_hold_margin_ps 3.0
set eco_hold_setup_guard_ps 40.0
set eco_hold_rounds 4
set eco_slew_hold_guard_ps 10.0

# Apply the threshold swaps of the 5_2_eco stage
# The flavours share footprint and pins, so the routes stay as they are.
set swaps 0
set list [open $out_dir/5_2_eco_swaps.txt]
foreach line [split [read $list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "eco: cannot swap $name to $master_name" }
    $inst swapMaster $master
    incr swaps
}
close $list
puts "eco: $swaps threshold swaps applied"

# Read the wires that the 5_2_eco stage extracted
# Every change below swaps a cell for another flavour of the same
# footprint, so the routes and this extraction stay valid. Extraction and
# a saved database never share a session here, because the extractor
# reorders the routed wires and the DEF then fails DRC and LVS.
read_spef $out_dir/5_route.spef

# Count the misses
proc report_misses {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set hold_ends [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                           -group_path_count 100000 -endpoint_path_count 1]
        puts "eco: $label, $corner: setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
            hold [format %.1f [sta::worst_slack -min -corner $corner]] ps on [llength $hold_ends] endpoints"
        report_check_types -scenes $scene -max_slew -max_capacitance -violators
    }
}

# Worst slack at a cell's outputs in ps, or "" if none is timed
# The pin property is used because a path that vertex_worst_slack_path
# returns after a min search can carry no required time.
proc output_slack {inst min_max} {
    set worst ""
    set scale [expr {[sta::unit_scale time] * 1e12}]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set text [get_property $pin slack_$min_max]
        if {![string is double -strict $text] || abs($text) > 1e6} continue
        set slack [expr {$text * $scale}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# A cell that the swaps may change, with its stem and flavour, or ""
# Clock gates, latches and the cells of the clock trees keep their flavour.
proc swappable {inst} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} { return "" }
    if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} { return "" }
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || $db_inst eq ""} { return "" }
    foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && ![string match SDF* $master]} { return "" }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    return [list $stem $flavour]
}

# Slow the cells of short hold paths to the regular threshold
# Each round takes the worst hold path to every endpoint under the margin
# at either corner, and gives the cell nearest the endpoint that is not
# yet of the regular flavour, launching register included, that flavour,
# unless the cell's outputs have less setup slack than the guard. The endpoint's own
# cell keeps its flavour. A register goes from LVT to RVT for about 7 ps
# more clock-to-output at FF. A round that leaves worse hold is taken back.
proc slow_hold_paths {margin_ps guard_ps max_rounds} {
    set unit [sta::unit_scale time]
    set swapped {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # Read the paths before any other query, which frees them
        set paths {}
        foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin_ps * 1e-12 / $unit}] \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [$path_end pin]
            set endpoint_cell [get_full_name [$endpoint instance]]
            set cells {}
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} continue
                set name [get_full_name $inst]
                if {$name eq "" || $name eq $endpoint_cell || [dict exists $cells $name]} continue
                dict set cells $name $inst
            }
            lappend paths $cells
        }
        set hold_before [sta::worst_slack -min]
        set chosen {}
        set stuck 0
        foreach cells $paths {
            set found ""
            dict for {name inst} $cells {
                set kind [swappable $inst]
                if {$kind eq ""} continue
                lassign $kind stem flavour
                if {$flavour eq "R"} continue
                if {[dict exists $chosen $name]} { set found $name; break }
                set setup [output_slack $inst max]
                if {$setup ne "" && $setup < $guard_ps} continue
                dict set chosen $name [list $inst [get_property $inst ref_name] ${stem}R]
                set found $name
                break
            }
            if {$found eq ""} { incr stuck }
        }
        puts "eco hold: round $round, worst hold slack [format %.1f $hold_before] ps,\
            [llength $paths] endpoints under [format %.1f $margin_ps] ps, [dict size $chosen] cells to slow,\
            $stuck endpoints without a cell to slow"
        if {![dict size $chosen]} break
        dict for {name change} $chosen {
            replace_cell [lindex $change 0] [lindex $change 2]
        }

        # Take the round back if it costs hold
        set hold_after [sta::worst_slack -min]
        if {$hold_after < $hold_before - 0.5} {
            dict for {name change} $chosen {
                replace_cell [lindex $change 0] [lindex $change 1]
            }
            puts "eco hold: round $round taken back, worst hold slack [format %.1f $hold_after] ps"
            break
        }
        dict for {name change} $chosen {
            dict set swapped [[sta::sta_to_db_inst [lindex $change 0]] getName] [lindex $change 2]
        }
    }
    puts "eco hold: [dict size $swapped] cells slowed, worst hold slack [format %.1f [sta::worst_slack -min]] ps,\
        worst setup slack [format %.1f [sta::worst_slack -max]] ps"
    return $swapped
}

# Give the drivers of slow edges the fastest threshold
# The pins over the slew limit are read from the timer's report. A
# driver of the regular or low flavour takes the super-low one, which
# sharpens an x1 cell's edge at 23 fF by about 30% at SS, unless its
# outputs have less hold slack than the guard. Nets driven by tie cells
# have no driver arc and are left.
proc sharpen_slow_edges {hold_guard_ps slvt_limit report} {
    set block [ord::get_db_block]
    set drivers {}
    set left {}
    foreach corner {slow fast} {
        report_check_types -scenes [sta::find_scene $corner] -max_slew -violators > $report
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { set pin [get_ports -quiet $name] }
            if {[llength $pin] != 1} { error "sharpen_slow_edges: unread pin $name" }
            set driver ""
            foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set driver $candidate
            }
            if {$driver eq ""} { dict set left $name "no driver pin"; continue }
            dict set drivers [get_full_name [$driver instance]] [list [$driver instance] $name]
        }
        close $file
    }
    set chosen {}
    dict for {name entry} $drivers {
        lassign $entry inst pin_name
        set kind [swappable $inst]
        if {$kind eq ""} { dict set left $pin_name "driver $name kept"; continue }
        lassign $kind stem flavour
        if {$flavour eq "SL"} { dict set left $pin_name "driver $name is SLVT"; continue }
        set hold [output_slack $inst min]
        if {$hold ne "" && $hold < $hold_guard_ps} { dict set left $pin_name "driver $name kept for hold"; continue }
        dict set chosen [[sta::sta_to_db_inst $inst] getName] ${stem}SL
        replace_cell $inst ${stem}SL
    }
    dict for {name reason} $left {
        puts "eco slew: $name left, $reason"
    }

    # Stop short of the SLVT limit
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![string match *_ASAP7_75t_* $master]} continue
        if {[regexp {^(TAPCELL|FILLER)} $master]} continue
        incr cells
        if {[string match *_SL $master]} { incr slvt }
    }
    set share [expr {double($slvt) / $cells}]
    puts "eco slew: [dict size $chosen] drivers sharpened, SLVT share [format %.1f [expr {100 * $share}]]%"
    if {$share > $slvt_limit} { error "eco slew: SLVT share [format %.3f $share] over $slvt_limit" }
    return $chosen
}

report_misses "routed, extracted"

# Make the swaps
set slowed [slow_hold_paths $eco_hold_margin_ps $eco_hold_setup_guard_ps $eco_hold_rounds]
set sharpened [sharpen_slow_edges $eco_slew_hold_guard_ps $slvt_share_limit $report_dir/5_3_eco_slew.rpt]

# Read the extraction again before the count
# After the driver swaps this session timed some nets wrongly: R13 read
# -483.2 ps of setup at SS here, and +6.5 ps from the same database and
# SPEF in a new session.
read_spef $out_dir/5_route.spef
report_misses "after the swaps"

# Write the swaps of this stage beside the database
set list [open $report_dir/5_3_eco_swaps.txt w]
puts $list "# Generated by flow/eco_route.tcl: instance and its new master"
dict for {name master} [dict merge $slowed $sharpened] {
    puts $list "$name $master"
}
close $list

# Save
save_stage 5_3_eco
