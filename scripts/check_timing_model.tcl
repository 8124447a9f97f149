# Rajah-FHA timing model against sign-off timing

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL timing_model: $message"
        exit 1
    }
    puts "FAIL timing_model: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
foreach name {CHECK_CORNER CHECK_MODEL CHECK_NETLIST CHECK_SPEF CHECK_SDC CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts "FAIL timing_model: $name is not set"
        exit 1
    }
}
set corner $::env(CHECK_CORNER)
set model_file [file normalize $::env(CHECK_MODEL)]
set netlist [file normalize $::env(CHECK_NETLIST)]
set spef [file normalize $::env(CHECK_SPEF)]
set sdc_file [file normalize $::env(CHECK_SDC)]
set report_file [file normalize $::env(CHECK_REPORT)]
set tolerance_share 0.01
set tolerance_floor_ps 0.5

# Ports that the functional mode leaves without an arc
set arcless_ports {
    scan_en "held at 0 by case analysis in the functional mode"
}

proc stop {message} {
    puts "FAIL timing_model: $message"
    exit 1
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Read the model
# The writer puts one statement on each line, so any other line is a fault
# of the view and fails the check.
puts "timing_model: reading $model_file"
if {![file isfile $model_file]} { stop "$model_file not found" }
set source [open $model_file]
set lines [split [read $source] \n]
close $source
set stack {}
set library_name ""
set time_unit ""
set cell_name ""
set model_pins {}
set timing {}
set table ""
set line_number 0
foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
        set argument [string trim $argument {" }]
        lappend stack [list $group $argument]
        if {$group eq "library"} { set library_name $argument }
        if {$group eq "cell"} { set cell_name $argument }
        if {$group eq "pin"} { dict set model_pins $argument {direction "" clock 0 capacitance "" timings {}} }
        if {$group eq "timing"} { set timing {} }
        if {[lindex $stack end-1 0] eq "timing"} {
            set table $group
            dict set timing tables $table {}
        }
        continue
    }
    if {$line eq "\}"} {
        if {![llength $stack]} { stop "line $line_number of the model closes a group that was never opened" }
        lassign [lindex $stack end] group argument
        set stack [lrange $stack 0 end-1]
        if {$group eq "timing"} {
            lassign [lindex $stack end] parent pin
            if {$parent ne "pin"} { stop "line $line_number of the model ends a timing group outside a pin" }
            dict with model_pins $pin { lappend timings $timing }
        }
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
        lassign [lindex $stack end] group argument
        if {$group eq "library" && $name eq "time_unit"} { set time_unit $value }
        if {$group eq "pin" && $name in {direction clock capacitance}} {
            dict set model_pins $argument $name [expr {$name eq "clock" ? $value eq "true" : $value}]
        }
        if {$group eq "timing" && $name in {related_pin timing_type}} { dict set timing $name $value }
        continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
        if {[lindex $stack end-1 0] eq "timing" && $name in {index_1 values}} {
            set numbers [split [string map {\" "" " " ""} $value] ,]
            foreach number $numbers {
                if {![string is double -strict $number]} { stop "line $line_number of the model has the value '$number'" }
            }
            dict set timing tables $table $name $numbers
        }
        continue
    }
    stop "line $line_number of the model is not read: $line"
}
if {[llength $stack]} { stop "the model ends inside [lindex $stack end 0]" }
if {$time_unit ne "1ps"} { stop "the model's time unit is '$time_unit', not 1ps" }
if {$cell_name ne "rajah_fha"} { stop "the model's cell is '$cell_name', not rajah_fha" }
puts "timing_model: library $library_name, cell $cell_name, [dict size $model_pins] pins"

# Collect the model's arcs
# A key is port, related clock, arc and transition, with the value in ps.
proc table_at {values indices load} {
    if {[llength $indices] == 0} { return [lindex $values 0] }
    set upper 1
    while {$upper < [llength $indices] - 1 && [lindex $indices $upper] < $load} { incr upper }
    set x0 [lindex $indices [expr {$upper - 1}]]
    set x1 [lindex $indices $upper]
    set y0 [lindex $values [expr {$upper - 1}]]
    set y1 [lindex $values $upper]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set model_arcs {}
dict for {pin record} $model_pins {
    foreach timing [dict get $record timings] {
        if {![dict exists $timing timing_type]} { stop "pin $pin has a timing group without a type" }
        set type [dict get $timing timing_type]
        set related [expr {[dict exists $timing related_pin] ? [dict get $timing related_pin] : $pin}]
        switch -- $type {
            setup_rising - hold_rising {
                set arc [lindex [split $type _] 0]
                set names {rise rise_constraint fall fall_constraint}
                set load ""
            }
            rising_edge {
                set arc clock_to_output
                set names {rise cell_rise fall cell_fall}
                # The writer's table equals its own timing at the pin's own load
                set load [dict get $record capacitance]
            }
            min_clock_tree_path - max_clock_tree_path {
                set arc [lindex [split $type _] 0]_insertion
                set names {rise cell_rise fall cell_fall}
                set load ""
            }
            default { stop "pin $pin has an arc of type $type, which the check does not compare" }
        }
        foreach {transition name} $names {
            if {![dict exists $timing tables $name values]} { stop "pin $pin, $type, has no $name table" }
            set values [dict get $timing tables $name values]
            set indices {}
            if {[dict exists $timing tables $name index_1]} { set indices [dict get $timing tables $name index_1] }
            if {[llength $indices] && [llength $indices] != [llength $values]} { stop "pin $pin, $type $name: index and values differ in length" }
            if {[llength $indices] == 0 && [llength $values] != 1} { stop "pin $pin, $type $name: a scalar table has [llength $values] values" }
            set key [list $pin $related $arc $transition]
            if {[dict exists $model_arcs $key]} { stop "the model has two $arc arcs for $pin $transition" }
            dict set model_arcs $key [table_at $values $indices $load]
        }
    }
}
puts "timing_model: [dict size $model_arcs] arc values in the model"

# Load the corner, netlist, parasitics and constraints
source $project_dir/flow/settings.tcl
if {![dict exists $corner_tags $corner]} { stop "CHECK_CORNER is '$corner', not one of [dict keys $corner_tags]" }
puts "timing_model: reading the $corner corner libraries"
foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
    if {![file exists $lib]} { stop "library $lib not found" }
    read_liberty $lib
}
foreach input [list $netlist $spef $sdc_file] {
    if {![file isfile $input] || [file size $input] == 0} { stop "missing or empty input $input" }
}
puts "timing_model: reading $netlist"
read_verilog $netlist
link_design rajah_fha
puts "timing_model: reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics after the constraints
# A load set after the parasitics are read is timed wrongly until they are
# read again.
puts "timing_model: reading $spef"
read_spef $spef

# Check that every loaded net has parasitics
# A driver without a load, such as a tree's dummy load or an open output,
# has no wire to extract. An output port counts as a load.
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
    if {[llength $pin] != 1} { set pin [get_ports -quiet $name] }
    if {[llength $pin] != 1} { stop "unread driver '$name' in the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {[llength $net] == 1} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads] == 0} {
        incr loadless
    } else {
        incr missing
        if {$missing <= 5} { puts "timing_model: no parasitics for $name" }
    }
}
if {$missing + $loadless != $listed} { stop "read [expr {$missing + $loadless}] unannotated drivers of $listed" }
puts "timing_model: $loadless unannotated drivers have no load"
puts "FIGURE timing_model_unannotated_loaded_drivers $missing"
if {$missing > 0} { stop "$missing drivers with loads have no parasitics in $spef" }

set clock_names [lmap clock [all_clocks] { get_name $clock }]
set periods {}
foreach name $clock_names { dict set periods $name [get_property [get_clocks $name] period] }
puts "timing_model: clocks [join [lmap name $clock_names { format "%s %.1f ps" $name [dict get $periods $name] }] {, }]"

# Tell whether a pin is on a memory, whose timing is a typical view only
proc on_memory {pin} {
    global macro_masters
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {[llength $cell] == 1 && [get_property $cell ref_name] in $macro_masters}]
}

# Time the checks of a group of inputs
# Each value follows the model's definition: setup is the data path less the
# capture clock latency plus the register's setup time, hold the latency
# less the data path plus the hold time, both from the input port. The
# uncertainty is kept apart, since the model holds none. The inputs of one
# group reach no endpoint in common, so the worst path into each endpoint
# is the one from its own input. An endpoint that another input of the group
# reaches all the same sends both inputs back to be timed alone.
proc group_values {ports endpoints} {
    global periods
    set values {}
    set owners {}
    set count 0
    foreach port $ports {
        dict set values $port {}
        foreach endpoint [dict get $endpoints $port] { dict set owners $endpoint $port }
        incr count [llength [dict get $endpoints $port]]
    }
    set overlapping {}
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from [get_ports $ports] -path_delay min_max \
            -group_path_count [expr {$count + 10}] -endpoint_path_count 1]
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            set clock [$end target_clk]
            if {$clock eq "NULL" || $clock eq ""} continue
            set clock_name [get_name $clock]
            set start [[$end path] start_path]
            set port [get_full_name [$start pin]]
            set endpoint [get_full_name [$end pin]]
            if {![dict exists $values $port]} { stop "a path from $port was found among the inputs [lrange $ports 0 2]" }
            if {[llength $ports] > 1 && (![dict exists $owners $endpoint] || [dict get $owners $endpoint] ne $port)} {
                lappend overlapping $port
                if {[dict exists $owners $endpoint]} { lappend overlapping [dict get $owners $endpoint] }
                continue
            }
            set arc [dict get {max setup min hold} [$end min_max]]
            if {[[$end target_clk_edge] transition] ne "^"} {
                stop "$port has a $arc check on the falling edge of $clock_name"
            }
            set data [ps [expr {[$end data_arrival_time] - [$start arrival]}]]
            set latency [ps [$end target_clk_delay]]
            set margin [ps [$end margin]]
            set required [ps [$end data_required_time]]
            if {$arc eq "setup"} {
                set value [expr {$data - $latency + $margin}]
                set uncertainty [expr {[$end is_path_delay] ? 0.0 : [dict get $periods $clock_name] + $latency - $margin - $required}]
            } else {
                set value [expr {$latency - $data + $margin}]
                set uncertainty [expr {[$end is_path_delay] ? 0.0 : $required - $latency - $margin}]
            }
            set key [list $clock_name $arc $transition]
            if {![dict exists $values $port $key] || $value > [lindex [dict get $values $port $key] 0]} {
                dict set values $port $key [list $value $uncertainty [on_memory [$end pin]]]
            }
        }
    }
    return [list $values [lsort -unique $overlapping]]
}

# Time every input, in groups of inputs without a common endpoint
proc input_values {ports endpoints groups} {
    set values {}
    set alone {}
    foreach group $groups {
        lassign [group_values $group $endpoints] found overlapping
        set values [dict merge $values $found]
        lappend alone {*}$overlapping
    }
    foreach port [lsort -unique $alone] {
        lassign [group_values [list $port] [dict create $port [dict get $endpoints $port]]] found overlapping
        set values [dict merge $values $found]
    }
    puts "timing_model: [llength $ports] inputs in [llength $groups] groups, [llength [lsort -unique $alone]] timed again alone"
    return $values
}

# Read one output's arrivals from each clock's rising edge
# Reading the arrivals at a pin does not time the design again, so the
# caller updates the timing after each change of the constraints.
proc output_values {port} {
    set values {}
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach transition {rise fall} {
        foreach side {max min} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock_name edge]} continue
                if {$clock_name ni [lmap clock [all_clocks] { get_name $clock }]} continue
                if {$edge ne "^"} { stop "$port is launched on the falling edge of $clock_name" }
                set time [ps [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
                set key [list $clock_name $side $transition]
                if {![dict exists $values $key] || [tcl::mathfunc::$side $time [lindex [dict get $values $key] 0]] == $time} {
                    dict set values $key [list $time [on_memory [[$path start_path] pin]]]
                }
            }
            $paths finish
        }
    }
    return $values
}

# Find the insertion delay of each clock
# It is the earliest and the latest arrival of each edge at the clock pins of
# the registers and memories, from the clock's own source.
proc insertion_values {} {
    global clock_names
    set values {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock_name edge]} continue
                    if {$clock_name ni $clock_names} continue
                    set edge [expr {$edge eq "^" ? "rise" : "fall"}]
                    set time [ps [expr {[$path arrival] - [[sta::find_clock $clock_name] time $edge]}]]
                    set key [list $clock_name $clock_name ${side}_insertion $edge]
                    if {![dict exists $values $key] || [tcl::mathfunc::$side $time [lindex [dict get $values $key] 0]] == $time} {
                        dict set values $key [list $time [on_memory $pin]]
                    }
                }
                $paths finish
            }
        }
    }
    foreach name $clock_names {
        foreach key [list "$name $name min_insertion rise" "$name $name max_insertion fall"] {
            if {![dict exists $values $key]} { stop "no register pin has the $key arrival" }
        }
    }
    return $values
}

# Collect the ports by direction
set input_ports {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_names} { lappend input_ports $name }
}
set output_ports [lmap port [all_outputs] { get_full_name $port }]
puts "timing_model: [llength $input_ports] data inputs and [llength $output_ports] outputs in $netlist"

# Group the inputs by their endpoints
set endpoints {}
set groups {}
set group_ends {}
foreach port $input_ports {
    set ends [lmap pin [sta::find_fanout_pins [list [sta::get_port_pin [get_ports $port]]] 1 1 0 0 0 0] { get_full_name $pin }]
    dict set endpoints $port $ends
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set taken [lindex $group_ends $index]
        set free 1
        foreach end $ends { if {[dict exists $taken $end]} { set free 0; break } }
        if {!$free} continue
        lset groups $index [concat [lindex $groups $index] [list $port]]
        foreach end $ends { dict set taken $end 1 }
        lset group_ends $index $taken
        set placed 1
        break
    }
    if {!$placed} {
        lappend groups [list $port]
        set taken {}
        foreach end $ends { dict set taken $end 1 }
        lappend group_ends $taken
    }
}

# Time the ports with the constraints as written
# Sign-off derates cells and wires by 5% and the typical-only memories by
# 10%, and loads every output with the SDC's load.
puts "timing_model: timing [llength $input_ports] inputs with derates"
set started [clock seconds]
set derated_inputs [input_values $input_ports $endpoints $groups]
sta::find_timing_cmd 1
set derated_outputs {}
foreach port $output_ports { dict set derated_outputs $port [output_values $port] }
set derated_insertion [insertion_values]
puts "timing_model: done in [expr {[clock seconds] - $started}] s"

# Remove the derates
puts "timing_model: timing the ports without derates"
set started [clock seconds]
unset_timing_derate
set plain_inputs [input_values $input_ports $endpoints $groups]
sta::find_timing_cmd 1
set loaded_outputs {}
foreach port $output_ports { dict set loaded_outputs $port [output_values $port] }
set plain_insertion [insertion_values]
puts "timing_model: done in [expr {[clock seconds] - $started}] s"

# Remove the output load
# The writer drops the port loads, and its table gives the timing at the
# pin's own capacitance.
puts "timing_model: timing the outputs without load"
set_load 0 [all_outputs]
read_spef $spef
sta::find_timing_cmd 1
set plain_outputs {}
foreach port $output_ports { dict set plain_outputs $port [output_values $port] }

# Compare each arc
# A value is checked against the timing without the listed reasons. Each
# reason's share is the change that removing it made.
proc tolerance {reference} {
    global tolerance_share tolerance_floor_ps
    return [expr {max($tolerance_share * abs($reference), $tolerance_floor_ps)}]
}

set rows {}
set failures {}
set compared 0
set on_memories 0
set worst {}
proc note_worst {class key difference} {
    upvar worst worst
    if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
        dict set worst $class [list $difference $key]
    }
}
proc compare {key signoff parts plain memory} {
    upvar model_arcs model_arcs rows rows failures failures compared compared worst worst on_memories on_memories
    lassign $key port clock arc transition
    if {![dict exists $model_arcs $key]} {
        lappend failures "$port has no $arc arc to $clock ($transition) in the model, and sign-off times one"
        return
    }
    set model [dict get $model_arcs $key]
    set residual [expr {$model - $plain}]
    set limit [tolerance $plain]
    set verdict [expr {abs($residual) <= $limit ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} {
        lappend failures [format "%s %s %s %s: model %.3f ps, timing without the listed reasons %.3f ps, %.3f ps apart (limit %.3f)" \
            $port $clock $arc $transition $model $plain $residual $limit]
    }
    incr compared
    incr on_memories $memory
    note_worst $arc $key $residual
    note_worst signoff_$arc $key [expr {$model - $signoff}]
    foreach part {uncertainty derate load} value $parts { note_worst ${part}_$arc $key $value }
    lappend rows [format "%-22s %-9s %-16s %-5s %10.3f %10.3f %9.3f %9.3f %9.3f %9.3f %-4s %s" \
        $port $clock $arc $transition $model $signoff {*}$parts $residual $verdict [expr {$memory ? "yes" : "no"}]]
    dict unset model_arcs $key
}

foreach port $input_ports {
    set derated [dict get $derated_inputs $port]
    set plain [dict get $plain_inputs $port]
    if {![dict size $plain]} {
        if {[dict exists $arcless_ports $port]} continue
        lappend failures "$port has no timed path to a register, so it has no arc"
        continue
    }
    dict for {key entry} $plain {
        lassign $key clock arc transition
        lassign $entry value uncertainty memory
        if {![dict exists $derated $key]} { stop "$port $key is timed without derates but not with them" }
        lassign [dict get $derated $key] derated_value derated_uncertainty
        set signoff [expr {$derated_value + $derated_uncertainty}]
        compare [list $port $clock $arc $transition] $signoff \
            [list $derated_uncertainty [expr {$derated_value - $value}] 0.0] $value $memory
    }
}

set hold_spread {}
foreach port $output_ports {
    set derated [dict get $derated_outputs $port]
    set loaded [dict get $loaded_outputs $port]
    set plain [dict get $plain_outputs $port]
    set found 0
    dict for {key entry} $plain {
        lassign $key clock side transition
        if {$side ne "max"} continue
        incr found
        lassign $entry value memory
        set signoff [lindex [dict get $derated $key] 0]
        set with_load [lindex [dict get $loaded $key] 0]
        compare [list $port $clock clock_to_output $transition] $signoff \
            [list 0.0 [expr {$signoff - $with_load}] [expr {$with_load - $value}]] $value $memory
        # The model's one clock-to-output is the latest path, which a hold
        # check at the chip level then takes for the earliest.
        set spread [expr {$value - [lindex [dict get $plain [list $clock min $transition]] 0]}]
        if {![dict exists $hold_spread worst] || $spread > [lindex [dict get $hold_spread worst] 0]} {
            dict set hold_spread worst [list $spread $port $transition]
        }
    }
    if {!$found} { lappend failures "$port has no clocked arrival, so it has no arc" }
}

dict for {key entry} $plain_insertion {
    lassign $entry value memory
    set signoff [lindex [dict get $derated_insertion $key] 0]
    compare $key $signoff [list 0.0 [expr {$signoff - $value}] 0.0] $value $memory
}

# Find the arcs that the model holds and sign-off does not time
dict for {key value} $model_arcs {
    lappend failures "the model has [lindex $key 2] [lindex $key 0] to [lindex $key 1] ([lindex $key 3]), which sign-off does not time"
}
foreach port [dict keys $arcless_ports] {
    foreach key [dict keys [dict get $plain_inputs $port]] {
        lappend failures "$port is listed without an arc but has [lindex $key 1] to [lindex $key 0]"
    }
}

# Write the report
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Timing model $model_file against $netlist, $spef and $sdc_file at the $corner corner"
puts $report "Values in ps. The parts are what removing the clock uncertainty, the derates and the output load changed."
puts $report "An arc on a memory rests on its typical-only view and is an estimate."
puts $report [format "%-22s %-9s %-16s %-5s %10s %10s %9s %9s %9s %9s %-4s %s" \
    port clock arc edge model signoff uncert derate load residual ok memory]
foreach row $rows { puts $report $row }
close $report
puts "timing_model: $compared arcs written to $report_file"

# Give the figures and the verdict
set tag [dict get $corner_tags $corner]
foreach class {setup hold clock_to_output min_insertion max_insertion} {
    if {![dict exists $worst $class]} { stop "no $class arc was compared" }
    lassign [dict get $worst $class] difference key
    puts [format "timing_model: worst %s residual %.3f ps at %s" $class $difference [join $key " "]]
    puts [format "FIGURE timing_model_%s_%s_residual_ps %.3f" $tag $class $difference]
    lassign [dict get $worst signoff_$class] difference key
    puts [format "timing_model: worst %s difference from sign-off %.3f ps at %s" $class $difference [join $key " "]]
    puts [format "FIGURE timing_model_%s_%s_signoff_difference_ps %.3f" $tag $class $difference]
    foreach part {uncertainty derate load} {
        lassign [dict get $worst ${part}_$class] difference key
        puts [format "timing_model: largest %s part of %s %.3f ps at %s" $part $class $difference [join $key " "]]
    }
}
puts "timing_model: $on_memories arcs start or end on a memory and are estimates"
puts "FIGURE timing_model_${tag}_memory_arcs $on_memories"
lassign [dict get $hold_spread worst] spread port transition
puts [format "timing_model: the earliest arrival lies up to %.3f ps before the model's clock-to-output, at %s %s" $spread $port $transition]
puts [format "FIGURE timing_model_%s_output_spread_ps %.3f" $tag $spread]
puts "FIGURE timing_model_${tag}_arcs $compared"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "timing_model: $failure" }
    if {[llength $failures] > 20} { puts "timing_model: and [expr {[llength $failures] - 20}] more" }
    stop "[llength $failures] of the model's arcs do not match sign-off timing at $corner"
}
puts "PASS timing_model: $compared arcs of $model_file match sign-off timing at $corner within 1% once the listed reasons are removed"
exit 0
