# Rajah-FHA register fanout and repair clones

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
puts "clones: instances made by timing repair"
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
puts "FIGURE fanout_over_limit_through_buffers $over"
puts "FIGURE fanout_worst_through_buffers [dict get $fanout_figures fanout_worst_through_buffers]"

# Give the verdict
# A datapath register above the limit through buffers has not been cloned.
set worst [dict get $fanout_figures fanout_worst_through_buffers]
if {$fanout_failed || [string match FAIL* $fanout_verdict]} {
    stop "the fanout check failed: $fanout_verdict"
}
if {$over > 0} {
    stop "$over datapath flops drive more than $fanout_limit loads through buffers and inverters, worst $worst"
}
puts "PASS clones: no datapath flop drives more than $fanout_limit loads through buffers and inverters, worst $worst"
exit 0
