# Rajah-FHA fixed latency from the decompressor output register

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL latency: $message"
        exit 1
    }
    puts "FAIL latency: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set netlist $project_dir/build/rajah_fha/1_synth.v
if {[info exists ::env(CHECK_NETLIST)]} { set netlist [file normalize $::env(CHECK_NETLIST)] }
set path_unit u_datapath
set issue_unit u_issue
set decompressor_unit u_decompressor
set accumulator_unit u_accumulator
set latency_limit 16
set depth_bound 40

proc stop {message} {
    puts "FAIL latency: $message"
    exit 1
}

proc name_levels {name} {
    return [split [string map {\\ ""} $name] /.]
}

proc in_unit {name unit} {
    return [expr {[lindex [name_levels $name] 0] eq $unit}]
}

# Register name without the bit index or the flop suffix
proc register_name {name} {
    set name [string map {\\ ""} $name]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    while {[regsub {\[[0-9]+\]$} $name {} name]} {}
    return $name
}

proc stage_of {name} {
    set leaf [lindex [split [string map {\\ ""} $name] /] end]
    set stage ""
    foreach {match number} [regexp -all -inline {_d([0-9]+)(?=[\[.$]|$)} $leaf] { set stage $number }
    return $stage
}

proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Registers and memories that drive a net through logic alone
proc net_sources {net} {
    global source_memo
    set key [$net getName]
    if {[dict exists $source_memo $key]} { return [dict get $source_memo $key] }
    dict set source_memo $key {}
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
            if {![regexp {^ICG} [[$inst getMaster] getName]]} {
                dict set found [node_of $inst] 1
            }
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set upstream [$input getNet]
            if {$upstream eq "NULL" || $upstream eq ""} continue
            foreach source [net_sources $upstream] { dict set found $source 1 }
        }
    }
    set found [dict keys $found]
    dict set source_memo $key $found
    return $found
}

proc node_of {inst} {
    if {[[$inst getMaster] isBlock]} { return [string map {\\ ""} [$inst getName]] }
    return [register_name [$inst getName]]
}

proc pin_sources {iterms} {
    set found {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} continue
        foreach source [net_sources $net] { dict set found $source 1 }
    }
    return [dict keys $found]
}

# Read the netlist or database
if {[info exists ::env(CHECK_DB)]} {
    set database [file normalize $::env(CHECK_DB)]
    puts "latency: reading $database"
    if {![file exists $database]} { stop "$database not found" }
    if {[catch {read_db $database} message]} { stop "cannot read $database: $message" }
} else {
    if {![info exists ::env(FLOW_HOME)]} { stop "FLOW_HOME is not set, so the cell views cannot be found" }
    source $project_dir/flow/settings.tcl
    puts "latency: reading $netlist"
    if {![file exists $netlist]} { stop "$netlist not found" }
    foreach lef [lef_files] {
        if {![file exists $lef]} { stop "$lef not found" }
        read_lef $lef
    }
    if {[catch {read_verilog $netlist} message]} { stop "cannot read $netlist: $message" }
    if {[catch {link_design $design_name} message]} { stop "cannot link $design_name: $message" }
}
set block [ord::get_db_block]

# Find the path registers and memories by name
# The path starts at the decompressor output register, which is d0, so a d0
# register anywhere else in the issue unit is an error.
set sources {}
set misplaced {}
set stage_nodes {}
set memories {}
set destinations {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[in_unit $name $issue_unit] && [is_flop $inst] && [lsearch -glob [name_levels $name] d0_*] >= 0} {
        if {[lsearch -exact [name_levels $name] $decompressor_unit] >= 0} {
            dict set sources [node_of $inst] 1
        } else {
            dict set misplaced [node_of $inst] 1
        }
        continue
    }
    if {![in_unit $name $path_unit]} continue
    if {[[$inst getMaster] isBlock]} {
        if {[lsearch -exact [name_levels $name] $accumulator_unit] >= 0} {
            lappend destinations $inst
        } else {
            dict lappend memories [node_of $inst] $inst
        }
        continue
    }
    if {![is_flop $inst]} continue
    set stage [stage_of $name]
    if {$stage eq ""} continue
    dict lappend stage_nodes [node_of $inst] $inst
}
puts "latency: [dict size $sources] d0 registers in $issue_unit/$decompressor_unit, [dict size $stage_nodes] stage registers,\
    [dict size $memories] memories on the way and [llength $destinations] accumulator banks"
if {[dict size $misplaced] > 0} {
    stop "[dict size $misplaced] d0 registers outside $decompressor_unit, so d0 is not the decompressor output register:\
        [lrange [dict keys $misplaced] 0 4]"
}
if {[dict size $sources] == 0} { stop "no d0 register found in $issue_unit/$decompressor_unit" }
if {[dict size $stage_nodes] == 0} { stop "no _dN register found in $path_unit" }
if {[llength $destinations] == 0} { stop "no memory found under $accumulator_unit" }

# Trace the drivers of every stage register and memory
set source_memo {}
set drivers {}
dict for {node insts} $stage_nodes {
    set iterms {}
    foreach inst $insts { lappend iterms [$inst findITerm D] }
    dict set drivers $node [pin_sources $iterms]
}
dict for {node insts} $memories {
    set iterms {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend iterms $iterm }
        }
    }
    dict set drivers $node [pin_sources $iterms]
}
set write_iterms {}
foreach inst $destinations {
    foreach iterm [$inst getITerms] {
        if {[string match wd_in* [[$iterm getMTerm] getName]]} { lappend write_iterms $iterm }
    }
}
if {[llength $write_iterms] == 0} { stop "the accumulator banks have no wd_in pins" }
set write_drivers [pin_sources $write_iterms]
puts "latency: traced [dict size $source_memo] nets"

# Count the register stages from d0, along stage registers and memories only
# Other registers stop the count, because control such as the slot sweep
# reaches the banks in fewer cycles without carrying a sample. The
# accumulator banks are read and written, so they end the count at their
# write data pins.
set depths {}
dict for {node flag} $sources { dict set depths $node {0} }
set changed 1
while {$changed} {
    set changed 0
    dict for {node upstream} $drivers {
        set reached [expr {[dict exists $depths $node] ? [dict get $depths $node] : {}}]
        foreach source $upstream {
            if {$source eq $node || ![dict exists $depths $source]} continue
            foreach depth [dict get $depths $source] {
                set next [expr {$depth + 1}]
                if {$next <= $depth_bound && $next ni $reached} {
                    lappend reached $next
                    set changed 1
                }
            }
        }
        if {[llength $reached] > 0} { dict set depths $node [lsort -integer $reached] }
    }
}

# Find the stage of the accumulator write
set latencies {}
foreach source $write_drivers {
    if {![dict exists $depths $source]} continue
    foreach depth [dict get $depths $source] {
        if {[expr {$depth + 1}] ni $latencies} { lappend latencies [expr {$depth + 1}] }
    }
}
set latencies [lsort -integer $latencies]
dict for {node insts} $memories {
    if {[dict exists $depths $node]} { puts "latency: memory $node read at stage [join [dict get $depths $node] {, }]" }
}
puts "latency: accumulator write data at stage [join $latencies {, }]"

# Compare the stage names with the count
set mismatches {}
set unreached {}
dict for {node insts} $stage_nodes {
    set stage [stage_of $node]
    if {![dict exists $depths $node]} {
        lappend unreached $node
    } elseif {[dict get $depths $node] ne [list $stage]} {
        lappend mismatches [list $node [dict get $depths $node]]
    }
}
foreach entry [lrange $mismatches 0 19] {
    lassign $entry node found
    puts "latency: $node is [join $found { and }] stages from d0"
}
if {[llength $mismatches] > 20} { puts "latency: [expr {[llength $mismatches] - 20}] more stage registers disagree" }
if {[llength $unreached] > 0} {
    puts "latency: [llength $unreached] stage registers not reached from d0 [lrange $unreached 0 4]"
}

# Judge
puts "FIGURE latency_cycles [expr {[llength $latencies] ? [lindex $latencies end] : -1}]"
puts "FIGURE latency_stage_name_mismatches [llength $mismatches]"
set failures {}
if {[llength $latencies] == 0} { lappend failures "the accumulator write data is not reached from d0" }
if {[llength $latencies] > 1} { lappend failures "the latency is not fixed, the write data arrives after [join $latencies { and }] stages" }
if {[llength $latencies] && [lindex $latencies end] > $latency_limit} {
    lappend failures "latency [lindex $latencies end] over the $latency_limit cycle limit"
}
if {[llength $mismatches] > 0} { lappend failures "[llength $mismatches] stage registers sit at another depth than their name" }
if {[llength $failures] > 0} {
    puts "FAIL latency: [join $failures {, }]"
    exit 1
}
puts "PASS latency: fixed at [lindex $latencies 0] cycles from the decompressor output register (d0) to the accumulator write,\
    limit $latency_limit"
exit 0
