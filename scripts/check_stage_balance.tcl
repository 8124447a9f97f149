# Rajah-FHA stage balance of the fixed-latency path

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL stage_balance: $message"
        exit 1
    }
    puts "FAIL stage_balance: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/rajah_fha/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database [file normalize $::env(CHECK_DB)] }
set spef ""
if {[info exists ::env(CHECK_SPEF)]} { set spef [file normalize $::env(CHECK_SPEF)] }
set sdc_file $project_dir/constraints/func.sdc
set path_unit u_datapath
set last_stage 16
set balance_share 0.20

proc stop {message} {
    puts "FAIL stage_balance: $message"
    exit 1
}

# Hierarchy levels of an instance name, whichever separator the netlist used
proc name_levels {name} {
    return [split [string map {\\ ""} $name] /.]
}

proc in_unit {name unit} {
    return [expr {[lindex [name_levels $name] 0] eq $unit}]
}

# A d0 register sits outside the path unit, in whichever unit loads d0
proc is_d0 {name} {
    global path_unit
    return [expr {![in_unit $name $path_unit] && [lsearch -glob [name_levels $name] d0_*] >= 0}]
}

# Stage number from a register name such as tag_d5 or power_lanes_d12[3]
proc stage_of {name} {
    set leaf [lindex [split [string map {\\ ""} $name] /] end]
    set stage ""
    foreach {match number} [regexp -all -inline {_d([0-9]+)(?=[\[.$]|$)} $leaf] { set stage $number }
    return $stage
}

# Delay of a stage from the launching clock edge to the capture, with the
# clock-to-output and the setup time. Each path end is read before the next
# search, which frees it.
proc path_rows {path_ends} {
    set rows {}
    foreach path_end $path_ends {
        set delay [expr {([$path_end data_arrival_time] - [$path_end source_clk_latency] + [$path_end margin]) * 1e12}]
        lappend rows [list $delay [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
    }
    return $rows
}

# Load the slow corner
if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set, so the libraries cannot be found" }
source $project_dir/flow/settings.tcl
puts "stage_balance: reading the slow corner libraries"
foreach lib [concat [stdcell_libs slow] [macro_libs]] {
    if {![file exists $lib]} { stop "library $lib not found" }
    read_liberty $lib
}
puts "stage_balance: reading $database"
if {![file exists $database]} { stop "$database not found" }
if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
if {[catch {read_sdc $sdc_file} message]} { stop "cannot read $sdc_file: $message" }
if {$spef ne ""} {
    puts "stage_balance: reading $spef"
    if {![file exists $spef]} { stop "$spef not found" }
    if {[catch {read_spef $spef} message]} { stop "cannot read $spef: $message" }
    # A driver without parasitics counts only if its net has a load: the
    # tree's dummy loads and outputs left open have no wire to extract.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated} $annotation -> listed]} { stop "no parasitic annotation report" }
    set missing 0
    set loadless 0
    set in_list 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found [0-9]+ unannotated} $line]} { set in_list 1; continue }
        if {[regexp {^Found } $line]} { set in_list 0; continue }
        if {!$in_list || [string trim $line] eq ""} continue
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} { stop "unread driver '$name' in the annotation report" }
        set net [get_nets -quiet -of_objects $pin]
        set loads {}
        if {[llength $net] == 1} { set loads [get_pins -quiet -of_objects $net -filter "direction == input"] }
        if {[llength $loads] == 0} {
            incr loadless
        } else {
            incr missing
            if {$missing <= 5} { puts "stage_balance: no parasitics for $name" }
        }
    }
    if {$missing + $loadless != $listed} { stop "read [expr {$missing + $loadless}] unannotated drivers of $listed" }
    puts "stage_balance: $loadless unannotated drivers have no load"
    if {$missing > 0} { stop "$missing drivers with loads have no parasitics in $spef" }
} else {
    puts "stage_balance: estimating placement parasitics"
    source $platform_dir/setRC.tcl
    if {[catch {estimate_parasitics -placement} message]} { stop "parasitics estimate failed: $message" }
}
set clock [get_clocks core_clk]
if {[llength $clock] != 1} { stop "no core_clk in $sdc_file" }
set period [get_property $clock period]
set limit [expr {$balance_share * $period}]

# Keep the clocks ideal
# A built tree would add its skew to each stage, and the stage delay is meant
# as the path alone. With ideal clocks the worst slack into an endpoint is
# also its longest path, and the launch clock arrives at its ideal latency.
unset_propagated_clock [all_clocks]

# Group the path registers and memories by the stage in their names
set stage_registers {}
set stage_ends {}
set end_stage {}
set memories {}
set d0_registers 0
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $master] && [is_d0 $name]} {
        incr d0_registers
        continue
    }
    if {![in_unit $name $path_unit]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend memories $cell
        continue
    }
    if {![regexp {^(DFF|SDF)} $master]} continue
    set stage [stage_of $name]
    if {$stage eq ""} continue
    set pin [$cell find_pin D]
    if {$pin eq "NULL" || $pin eq ""} { stop "register $name has no D pin" }
    dict lappend stage_ends $stage $pin
    dict incr stage_registers $stage
    dict set end_stage [get_full_name $pin] $stage
}
puts "stage_balance: $d0_registers d0 registers, [dict size $end_stage] stage registers and [llength $memories] memories in $path_unit"
if {$d0_registers == 0} { stop "no d0 register found outside $path_unit" }
if {[dict size $end_stage] == 0} { stop "no _dN register found in $path_unit" }

# Place each memory write one stage after its latest named driver
# A memory that d0 drives directly is written at stage 1.
set read_memories {}
foreach memory $memories {
    set inputs {}
    set clock_pin ""
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} { set clock_pin $pin } else { lappend inputs $pin }
    }
    set driver_stage -1
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        if {$start eq ""} continue
        set start_name [get_full_name $start]
        if {[is_d0 $start_name]} {
            set stage 0
        } elseif {[in_unit $start_name $path_unit]} {
            set stage [stage_of $start_name]
        } else {
            continue
        }
        if {$stage ne "" && $stage > $driver_stage} { set driver_stage $stage }
    }
    set name [get_full_name $memory]
    if {$driver_stage < 0} {
        puts "stage_balance: memory $name has no stage register among its drivers, not in the path"
        continue
    }
    set stage [expr {$driver_stage + 1}]
    puts "stage_balance: memory $name written at stage $stage"
    foreach pin $inputs {
        dict lappend stage_ends $stage $pin
        dict set end_stage [get_full_name $pin] $stage
    }
    dict lappend read_memories [get_property $memory ref_name] $clock_pin
}

# Find the worst path into every endpoint
set all_ends [concat {*}[dict values $stage_ends]]
puts "stage_balance: timing [llength $all_ends] endpoints"
set path_ends [find_timing_paths -path_delay max -from $clock -to $all_ends \
    -group_path_count [expr {[llength $all_ends] + 1}] -endpoint_path_count 1]
if {[llength $path_ends] == 0} { stop "no timed path into the stage endpoints" }
set worst {}
foreach row [path_rows $path_ends] {
    lassign $row delay from to
    if {![dict exists $end_stage $to]} continue
    set stage [dict get $end_stage $to]
    if {![dict exists $worst $stage] || $delay > [lindex [dict get $worst $stage] 0]} {
        dict set worst $stage $row
    }
}

# Time the memory reads from the clock pin to the stage registers
set register_ends [concat {*}[lmap stage [dict keys $stage_registers] { dict get $stage_ends $stage }]]
set read_rows {}
dict for {master clock_pins} $read_memories {
    set read_ends [find_timing_paths -path_delay max -from $clock_pins -to $register_ends \
        -group_path_count 1 -endpoint_path_count 1]
    set best ""
    foreach row [path_rows $read_ends] {
        if {$best eq "" || [lindex $row 0] > [lindex $best 0]} { set best $row }
    }
    if {$best eq ""} { stop "no timed path from the $master clock pins to a stage register" }
    dict set read_rows "$master read" $best
}

# Print the stage table
set failures {}
set highest [tcl::mathfunc::max {*}[dict keys $stage_ends]]
if {$highest > $last_stage} { lappend failures "stage $highest is past d$last_stage" }
puts [format "%-26s %9s %10s  %s" stage endpoints worst_ps "worst path"]
set delays {}
for {set stage 1} {$stage <= $highest} {incr stage} {
    set count [expr {[dict exists $stage_ends $stage] ? [llength [dict get $stage_ends $stage]] : 0}]
    set label "d$stage"
    if {[dict exists $stage_ends $stage] && ![dict exists $stage_registers $stage]} { append label " memory write" }
    if {![dict exists $worst $stage]} {
        puts [format "%-26s %9d %10s  %s" $label $count - "no register or timed path found"]
        lappend failures "d$stage has no timed register"
        continue
    }
    lassign [dict get $worst $stage] delay from to
    puts [format "%-26s %9d %10.1f  %s -> %s" $label $count $delay $from $to]
    puts "FIGURE stage_d${stage}_ps [format %.1f $delay]"
    lappend delays $delay
}
dict for {label row} $read_rows {
    lassign $row delay from to
    puts [format "%-26s %9s %10.1f  %s -> %s" $label - $delay $from $to]
    puts "FIGURE stage_[string map {" " _} $label]_ps [format %.1f $delay]"
    lappend delays $delay
}

# Judge the spread
if {[llength $delays] == 0} { stop "no stage timed" }
set longest [tcl::mathfunc::max {*}$delays]
set shortest [tcl::mathfunc::min {*}$delays]
set spread [expr {$longest - $shortest}]
puts "FIGURE stage_longest_ps [format %.1f $longest]"
puts "FIGURE stage_shortest_ps [format %.1f $shortest]"
puts "FIGURE stage_spread_ps [format %.1f $spread]"
if {$spread > $limit} {
    lappend failures [format "spread %.1f ps over the %.1f ps limit" $spread $limit]
}
if {[llength $failures] > 0} {
    puts "FAIL stage_balance: [join $failures {, }]"
    exit 1
}
puts [format "PASS stage_balance: spread %.1f ps (%.1f to %.1f) within %.1f ps, %.0f%% of %.1f ps" \
    $spread $shortest $longest $limit [expr {100 * $balance_share}] $period]
exit 0
