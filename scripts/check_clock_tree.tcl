# Rajah-FHA clock tree check

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL clock_tree: $message"
        exit 1
    }
    puts "FAIL clock_tree: ended without a verdict"
    exit 1
}

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database $project_dir/build/rajah_fha/6_final.odb
if {[info exists ::env(CHECK_DB)]} { set database [file normalize $::env(CHECK_DB)] }
set spef ""
if {[info exists ::env(CHECK_SPEF)]} { set spef [file normalize $::env(CHECK_SPEF)] }
set clocks {core_clk ring_clk}
set corners {slow fast typical}
set port_offset_share 0.05
set port_offset_limit_ps 30.0
set slew_corner typical
set slew_limit_ps 60.0

# The reset pins are bounded with -ignore_clock_latency, and scan_en is
# held by case analysis in every sign-off mode, so the registers behind
# them have no port budget that the tree can spoil.
set budget_free_ports {core_rst_n ring_rst_n scan_en}

proc stop {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Find the clock arrival at a pin in ps for each corner, midway between early and late
# Only rising edges at the pin count, since every register and gate here
# is clocked on the rising edge.
proc pin_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ (\S+) \^(min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> corner mode name edge kind]} {
                $paths finish
                error "unread path tag at [get_full_name $pin]: $tag"
            }
            if {$name ne $clock} continue
            if {$kind ne "prop"} {
                $paths finish
                error "$clock is ideal at [get_full_name $pin]"
            }
            set edge_time [[sta::find_clock $name] time [expr {$edge eq "^" ? "rise" : "fall"}]]
            set time [expr {([$path arrival] - $edge_time) * 1e12}]
            if {$side eq "min"} {
                if {![dict exists $early $corner] || $time < [dict get $early $corner]} { dict set early $corner $time }
            } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
                dict set late $corner $time
            }
        }
        $paths finish
    }
    set arrivals {}
    dict for {corner time} $late {
        if {![dict exists $early $corner]} { error "no early arrival at [get_full_name $pin] for $corner" }
        dict set arrivals $corner [expr {([dict get $early $corner] + $time) / 2}]
    }
    return $arrivals
}

# Find the worst rising or falling slew at a pin in ps at one corner
proc pin_slew {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set scene [sta::find_scene $corner]
    set worst 0.0
    foreach edge {rise fall} {
        set text [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 3]]
        if {![string is double -strict $text]} { error "unread slew '$text' at [get_full_name $pin]" }
        set worst [expr {max($worst, $text * [sta::unit_scale time] * 1e12)}]
    }
    return $worst
}

# Load the database with the typical corner beside the flow's two
puts "clock_tree: reading $database"
if {![file exists $database]} { stop "$database not found" }
if {$spef ne "" && ![file exists $spef]} { stop "$spef not found" }
if {![info exists ::env(FLOW_DIR)]} { set ::env(FLOW_DIR) $project_dir/flow }
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) $project_dir/build/rajah_fha }
source $::env(FLOW_DIR)/setup.tcl
proc read_libraries {} {
    global corners
    foreach lef [lef_files] { read_lef $lef }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
    }
}
# Leave out the flow's stage window
# The tree is judged on clock arrivals alone, and the window's path delay
# names its 5,629 endpoints in every tag that this script reads.
proc set_stage_window {} {}
if {[catch {load_stage $database} message]} { stop "cannot load $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} { stop "$database holds no block" }

# Propagate the clocks over the wires
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    puts "clock_tree: parasitics from $spef"
} else {
    if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
    estimate_parasitics -placement
    puts "clock_tree: parasitics estimated from placement"
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            puts "clock_tree: note: the database is routed, but its wires are not extracted (set CHECK_SPEF)"
            break
        }
    }
}

# Count the buffers and gates of each tree
# A clock port that reaches its sinks with no buffer has no tree.
set macro_masters {}
set clock_gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macro_masters [$master getName] 1 }
    if {[string match ICG* [$master getName]]} { lappend clock_gates [$inst getName] }
}
foreach clock $clocks {
    set buffers 0
    set gates 0
    set nets [list [[$block findBTerm $clock] getNet]]
    set visited {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                    incr buffers
                } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr gates
                } else {
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    dict set tree_buffers $clock $buffers
    puts "clock_tree: $clock drives $buffers buffers and inverters and $gates clock gates"
    puts "FIGURE clock_tree_buffers_$clock $buffers"
}

# Measure every register clock pin
# A full timing update comes first, because the path queries below do not
# start one.
puts "clock_tree: measuring clock arrivals"
sta::worst_slack -max
foreach clock $clocks {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[dict exists $macro_masters $cell] || [string match ICG* $cell]} continue
        dict set registers [get_full_name [$pin instance]] [pin_arrivals $pin $clock]
    }
    if {[dict size $registers] == 0} { stop "no register is clocked by $clock" }
    dict set arrivals $clock $registers
    puts "clock_tree: $clock clocks [dict size $registers] registers"
}

# Find the port registers
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $budget_free_ports} continue
    lappend inputs $port
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL"} { dict set port_registers [get_full_name $inst] 1 }
}
puts "clock_tree: [dict size $port_registers] registers and gates on port paths"

# Tabulate each clock and corner
set failures {}
set macro_worst {}
puts [format "%-9s %-8s %9s %9s %9s %9s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps ports port_skew offset_ps]
foreach clock $clocks {
    set limit [expr {min($port_offset_limit_ps, $port_offset_share * [get_property [get_clocks $clock] period])}]
    if {[dict get $tree_buffers $clock] == 0} {
        lappend failures "$clock has no clock tree (no buffer between the port and its registers)"
    }
    foreach corner $corners {
        set times {}
        set port_times {}
        dict for {register corner_times} [dict get $arrivals $clock] {
            if {![dict exists $corner_times $corner]} { stop "no $corner arrival at $register" }
            set time [dict get $corner_times $corner]
            lappend times $time
            if {[dict exists $port_registers $register]} { lappend port_times [list $register $time] }
        }
        if {[llength $port_times] == 0} { stop "no port register found for $clock" }
        set average [mean $times]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set port_only [lmap entry $port_times { lindex $entry 1 }]
        set port_skew [expr {[tcl::mathfunc::max {*}$port_only] - [tcl::mathfunc::min {*}$port_only]}]
        set worst_offset 0.0
        set worst_register ""
        foreach entry $port_times {
            lassign $entry register time
            if {abs($time - $average) > abs($worst_offset)} {
                set worst_offset [expr {$time - $average}]
                set worst_register $register
            }
        }
        puts [format "%-9s %-8s %9d %9.1f %9.1f %9.1f %9.1f %9d %9.1f %+9.1f" $clock $corner [llength $times] \
            $earliest $average $latest [expr {$latest - $earliest}] [llength $port_times] $port_skew $worst_offset]
        dict set means $clock $corner $average
        set key ${clock}_$corner
        puts "FIGURE clock_insertion_min_ps_$key [format %.1f $earliest]"
        puts "FIGURE clock_insertion_mean_ps_$key [format %.1f $average]"
        puts "FIGURE clock_insertion_max_ps_$key [format %.1f $latest]"
        puts "FIGURE clock_skew_ps_$key [format %.1f [expr {$latest - $earliest}]]"
        puts "FIGURE clock_port_skew_ps_$key [format %.1f $port_skew]"
        puts "FIGURE clock_port_offset_ps_$key [format %.1f $worst_offset]"
        if {abs($worst_offset) > $limit} {
            lappend failures [format "%s at %s: port register %s is %+.1f ps from the mean, limit %.1f" \
                $clock $corner $worst_register $worst_offset $limit]
        }
    }
}

# Compare the macros with the registers
puts "clock_tree: macro clock pins against the registers' mean"
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        foreach clock $clocks {
            set times [pin_arrivals $pin $clock]
            if {![dict size $times]} continue
            incr macro_pins
            set offsets {}
            foreach corner $corners {
                set offset [expr {[dict get $times $corner] - [dict get $means $clock $corner]}]
                lappend offsets [format "%s %+.1f" $corner $offset]
                if {![dict exists $macro_worst $corner] || abs($offset) > abs([dict get $macro_worst $corner])} {
                    dict set macro_worst $corner $offset
                }
            }
            puts "  [get_full_name $pin] $clock: [join $offsets {, }] ps"
        }
    }
}
if {$macro_pins == 0} { stop "no macro clock pin found" }
dict for {corner offset} $macro_worst {
    puts "FIGURE clock_macro_offset_ps_$corner [format %.1f $offset]"
}

# Check the slew at every clock pin
set slews {}
foreach pin [all_registers -clock_pins] { lappend slews [list [get_full_name $pin] [pin_slew $pin $slew_corner]] }
foreach name $clock_gates {
    set pin [get_pins $name/CLK]
    lappend slews [list [get_full_name $pin] [pin_slew $pin $slew_corner]]
}
set slews [lsort -real -decreasing -index 1 $slews]
lassign [lindex $slews 0] worst_pin worst_slew
puts [format "clock_tree: worst clock-pin slew at %s %.1f ps at %s, over %d pins" $slew_corner $worst_slew $worst_pin [llength $slews]]
puts "FIGURE clock_slew_ps_$slew_corner [format %.1f $worst_slew]"
if {$worst_slew > $slew_limit_ps} {
    set count 0
    foreach entry $slews { if {[lindex $entry 1] > $slew_limit_ps} { incr count } }
    lappend failures [format "%d clock pins over %.0f ps of slew at %s, worst %.1f ps" $count $slew_limit_ps $slew_corner $worst_slew]
}

# Give the verdict
if {[llength $failures]} {
    foreach failure $failures { puts "clock_tree: $failure" }
    puts "FAIL clock_tree: [llength $failures] limits broken, first: [lindex $failures 0]"
    exit 1
}
puts "PASS clock_tree: port registers within their limit of the mean at every corner, clock-pin slew at most $slew_limit_ps ps at $slew_corner"
exit 0
