# Rajah-FHA datapath register fanout

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL fanout: $message"
        exit 1
    }
    puts "FAIL fanout: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/rajah_fha/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database [file normalize $::env(CHECK_DB)] }
set fanout_limit 24
set datapath_units {u_front u_issue u_datapath u_record_out u_pass_through}

proc stop {message} {
    puts "FAIL fanout: $message"
    exit 1
}

# Register name without its hierarchy, bit index, flop suffix or copy number
proc register_name {inst_name} {
    set name [string map {\\ ""} $inst_name]
    regsub {_clone[0-9]+$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    while {[regsub {\[[0-9]+\]$} $name {} name]} {}
    return [lindex [split $name /.] end]
}

proc in_units {inst_name units} {
    set top [lindex [split [string map {\\ ""} $inst_name] /.] 0]
    return [expr {$top in $units}]
}

# Loads reached through buffers and inverters
proc logical_loads {net depth} {
    set loads 0
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {$depth < 32 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr loads [logical_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
    }
    return $loads
}

# Read the database
puts "fanout: reading $database"
if {![file exists $database]} { stop "$database not found" }
if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "$database holds no block" }

# Classify every flop
# Flops of the data units and every _dN stage register are datapath. Reset
# registers and flops that drive a clock pin are not.
set flops 0
set datapath {}
set skipped_reset 0
set skipped_clock 0
set skipped_other 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    incr flops
    set name [$inst getName]
    set register [register_name $name]
    set outputs {}
    set clock_sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        lappend outputs $net
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK"} { incr clock_sinks }
        }
    }
    if {[regexp {(^|_)(rst|reset)(_|$)} $register]} {
        incr skipped_reset
    } elseif {$clock_sinks > 0} {
        incr skipped_clock
    } elseif {[in_units $name $datapath_units] || [regexp {_d[0-9]+(_|\.|$)} $register]} {
        lappend datapath [list $inst $outputs]
    } else {
        incr skipped_other
    }
}
puts "fanout: $flops flops, [llength $datapath] datapath, $skipped_reset reset, $skipped_clock clock, $skipped_other control"
if {$flops == 0} { stop "no flop found in $database" }
if {[llength $datapath] == 0} { stop "no datapath flop found (units $datapath_units or a _dN stage name)" }

# Count the sink pins on each flop output net
set counts {}
foreach entry $datapath {
    lassign $entry inst outputs
    set loads 0
    foreach net $outputs {
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
        }
    }
    lappend counts [list [string map {\\ ""} [$inst getName]] $loads]
}
set counts [lsort -integer -decreasing -index 1 $counts]
set over 0
foreach entry $counts {
    if {[lindex $entry 1] > $fanout_limit} { incr over }
}

# Count through buffer trees as well
# Buffering is not cloning, so the loads behind buffers and inverters are
# the figure that the limit applies to.
set logical {}
foreach entry $datapath {
    lassign $entry inst outputs
    set loads 0
    foreach net $outputs { incr loads [logical_loads $net 0] }
    lappend logical [list [string map {\\ ""} [$inst getName]] $loads]
}
set logical [lsort -integer -decreasing -index 1 $logical]
set logical_over 0
foreach entry $logical {
    if {[lindex $entry 1] > $fanout_limit} { incr logical_over }
}

# Report the worst twenty
puts "fanout: worst datapath flops at their own net"
foreach entry [lrange $counts 0 9] {
    puts [format "  %4d  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "fanout: worst datapath flops through buffers and inverters"
foreach entry [lrange $logical 0 19] {
    puts [format "  %4d  %s" [lindex $entry 1] [lindex $entry 0]]
}
# Every datapath flop over the limit, for the clone and RTL-copy work
if {[info exists ::env(FANOUT_LIST)]} {
    set list_file [open $::env(FANOUT_LIST) w]
    puts $list_file "# loads_through_buffers flop (written by scripts/check_fanout.tcl from $database)"
    foreach entry $logical {
        if {[lindex $entry 1] <= $fanout_limit} break
        puts $list_file [format "%d %s" [lindex $entry 1] [lindex $entry 0]]
    }
    close $list_file
    puts "fanout: flops over the limit listed in $::env(FANOUT_LIST)"
}
set worst [lindex $logical 0 1]
puts "FIGURE fanout_worst [lindex $counts 0 1]"
puts "FIGURE fanout_over_limit $over"
puts "FIGURE fanout_datapath_flops [llength $counts]"
puts "FIGURE fanout_worst_through_buffers $worst"
puts "FIGURE fanout_over_limit_through_buffers $logical_over"
if {$logical_over > 0} {
    puts "FAIL fanout: $logical_over datapath flops drive more than $fanout_limit loads through buffers and inverters, worst $worst"
    exit 1
}
puts "PASS fanout: worst $worst loads through buffers and inverters on [llength $counts] datapath flops, limit $fanout_limit"
exit 0
