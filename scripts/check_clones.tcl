# Rajah-FHA register clones

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL clones: $message"
        exit 1
    }
    puts "FAIL clones: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/rajah_fha/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database [file normalize $::env(CHECK_DB)] }
set fanout_limit 24
set clone_kinds {clone split rebuffer}

proc stop {message} {
    puts "FAIL clones: $message"
    exit 1
}

proc name_levels {name} {
    return [split [string map {\\ ""} $name] /.]
}

# Run the fanout check on the same database
puts "clones: running the fanout check on $database"
if {![file exists $database]} { stop "$database not found" }
set ::env(CHECK_DB) $database
set fanout_failed [catch {exec openroad -no_init -no_splash -exit -threads 4 $project_dir/scripts/check_fanout.tcl 2>@1} fanout_output]
set fanout_figures {}
set through_buffers {}
set section ""
foreach line [split $fanout_output \n] {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        dict set fanout_figures $name $value
    } elseif {[regexp {^fanout: worst datapath flops through buffers} $line]} {
        set section buffers
    } elseif {[regexp {^fanout: } $line]} {
        set section ""
    } elseif {$section eq "buffers" && [regexp {^\s+([0-9]+)\s+(\S+)$} $line -> loads name]} {
        lappend through_buffers [list $name $loads]
    }
}
set fanout_verdict [lindex [regexp -all -inline -line {^(?:PASS|FAIL) fanout:.*$} $fanout_output] end]
if {$fanout_verdict eq ""} { stop "the fanout check gave no verdict: [lindex [split [string trim $fanout_output] \n] end]" }
foreach name {fanout_worst fanout_over_limit fanout_worst_through_buffers fanout_over_limit_through_buffers} {
    if {![dict exists $fanout_figures $name]} { stop "the fanout check gave no $name ($fanout_verdict)" }
}
if {[llength $through_buffers] == 0} { stop "no flop listed by the fanout check through buffers ($fanout_verdict)" }
puts "clones: $fanout_verdict"

# List the flops over the limit through buffers
set over [dict get $fanout_figures fanout_over_limit_through_buffers]
puts "clones: $over datapath flops drive more than $fanout_limit loads through buffers and inverters"
foreach entry $through_buffers {
    lassign $entry name loads
    if {$loads > $fanout_limit} { puts [format "  %5d  %s" $loads $name] }
}
if {$over > [llength $through_buffers]} { puts "  (the worst [llength $through_buffers] of $over)" }

# Read the database
if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "$database holds no block" }
source $project_dir/flow/scan.tcl

# Loads reached through buffers and inverters
proc logical_loads {net depth} {
    set loads 0
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set output [$inst getFirstOutput]
        if {$depth < 32 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            incr loads [logical_loads [$output getNet] [expr {$depth + 1}]]
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
    }
    return $loads
}

# Driver of a data pin behind buffers and inverters, with the inversions
proc data_driver {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return "none" }
        foreach bterm [$net getBTerms] { return "port [$bterm getName] [expr {$inversions % 2}]" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            # A copy of a cloned register stands for its register
            set name [$inst getName]
            if {[string match SDFH* $master]} { regsub {_clone[0-9]+$} $name {} name }
            return "$name/[[$driver getMTerm] getName] [expr {$inversions % 2}]"
        }
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

proc property_value {inst name} {
    set property [odb::dbIntProperty_find $inst $name]
    if {$property eq "NULL"} { return "" }
    return [$property getValue]
}

# Find each cloned register and its copies
# The clone stage names a copy after its register with _cloneN, and notes
# the register's placed fanout and its number of copies on the register.
set copies {}
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_clone([0-9]+)$} [$inst getName] -> original number]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend copies $original [list $number $inst]
}
set faults {}
set rows {}
set total_copies 0
dict for {original numbered} $copies {
    set register [$block findInst $original]
    if {$register eq "NULL"} {
        lappend faults "copies of [string map {\\ ""} $original] without the register"
        continue
    }
    set members [concat [list $register] [lmap entry [lsort -integer -index 0 $numbered] { lindex $entry 1 }]]
    set before [property_value $register clone_fanout_before]
    set planned [property_value $register clone_copies]
    set name [string map {\\ ""} $original]
    if {$planned ne "" && $planned != [llength $numbered]} {
        lappend faults "$name has [llength $numbered] copies, the clone stage made $planned"
    }

    # Compare each copy's clock and data source with its register's
    set clock [clock_root [$register findITerm CLK]]
    set data [data_driver [$register findITerm D]]
    set fanouts {}
    foreach member $members {
        lappend fanouts [logical_loads [[$member findITerm QN] getNet] 0]
        if {$member eq $register} continue
        if {[clock_root [$member findITerm CLK]] ne $clock} {
            lappend faults "[string map {\\ ""} [$member getName]] is clocked apart from its register"
        }
        if {[data_driver [$member findITerm D]] ne $data} {
            lappend faults "[string map {\\ ""} [$member getName]] has another D source ([data_driver [$member findITerm D]], register $data)"
        }
    }
    incr total_copies [llength $numbered]
    lappend rows [list $name [expr {$before eq "" ? "-" : $before}] [llength $numbered] [tcl::mathfunc::max {*}$fanouts] $fanouts]
}
set rows [lsort -decreasing -integer -index 2 $rows]
puts "clones: [llength $rows] registers cloned into $total_copies copies"
foreach row [lrange $rows 0 9] {
    lassign $row name before count worst
    puts [format "  %-64s before %5s  copies %3d  worst %3d" $name $before $count $worst]
}

# Write the clone report
if {[info exists ::env(CLONE_REPORT)]} {
    set report_file [file normalize $::env(CLONE_REPORT)]
    set report [open $report_file.tmp w]
    puts $report "# Register clones of [file tail $database]"
    puts $report "# Written by scripts/check_clones.tcl from $database."
    puts $report "# Fanout counts loads through buffers and inverters, the scan input included."
    puts $report "# before: placed fanout before cloning; fanouts: the register, then its copies _clone1 and on."
    puts $report [format "%-72s %7s %7s %6s  %s" register before copies worst fanouts]
    foreach row $rows {
        lassign $row name before count worst fanouts
        puts $report [format "%-72s %7s %7d %6d  %s" $name $before $count $worst $fanouts]
    }
    close $report
    file rename -force $report_file.tmp $report_file
    puts "clones: report of [llength $rows] registers written to $report_file"
}

# Count the resizer's copies by kind and unit
set units {}
set clones {}
set masters {}
foreach inst [$block getInsts] {
    set levels [name_levels [$inst getName]]
    if {![regexp {^([a-z]+)[0-9]+$} [lindex $levels end] -> kind] || $kind ni $clone_kinds} continue
    set unit [expr {[llength $levels] > 1 ? [lindex $levels 0] : "top"}]
    dict set units $unit 1
    dict incr clones "$kind $unit"
    dict incr clones "$kind total"
    dict incr masters "$kind [[$inst getMaster] getName]"
}
set units [lsort [dict keys $units]]
set totals {}
puts "clones: gate copies and splits made by timing repair"
puts [format "  %-9s %6s  %s" kind total [join [lmap unit $units { format %14s $unit }] ""]]
foreach kind $clone_kinds {
    set total [expr {[dict exists $clones "$kind total"] ? [dict get $clones "$kind total"] : 0}]
    set row [lmap unit $units { format %14d [expr {[dict exists $clones "$kind $unit"] ? [dict get $clones "$kind $unit"] : 0}] }]
    puts [format "  %-9s %6d  %s" $kind $total [join $row ""]]
    dict set totals $kind $total
}
foreach kind $clone_kinds {
    set used {}
    dict for {key count} $masters {
        lassign $key master_kind master
        if {$master_kind eq $kind} { lappend used [list $master $count] }
    }
    if {[llength $used]} {
        set used [lsort -integer -decreasing -index 1 $used]
        puts "  $kind cells: [join [lmap entry [lrange $used 0 4] { join $entry " x" }] {, }]"
    }
}

dict for {kind total} $totals { puts "FIGURE clones_$kind $total" }
puts "FIGURE clones_registers [llength $rows]"
puts "FIGURE clones_copies $total_copies"
puts "FIGURE fanout_over_limit_through_buffers $over"
puts "FIGURE fanout_worst_through_buffers [dict get $fanout_figures fanout_worst_through_buffers]"

# Give the verdict
set worst [dict get $fanout_figures fanout_worst_through_buffers]
foreach fault [lrange $faults 0 9] { puts "  $fault" }
if {[llength $faults]} {
    stop "[llength $faults] faults in the register copies: [lindex $faults 0]"
}
if {$fanout_failed || [string match FAIL* $fanout_verdict]} {
    stop "the fanout check failed: $fanout_verdict"
}
if {$over > 0} {
    stop "$over datapath flops drive more than $fanout_limit loads through buffers and inverters, worst $worst"
}
puts "PASS clones: $total_copies copies of [llength $rows] registers, no datapath flop over $fanout_limit loads through buffers and inverters, worst $worst"
exit 0
