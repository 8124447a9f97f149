# Rajah-FHA OpenROAD setup

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/physical.tcl
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
set project_dir [file dirname $::env(FLOW_DIR)]
set sdc_file $project_dir/constraints/func.sdc
set flow_sdc_file $project_dir/constraints/flow_scan.sdc

# Load the libraries for both timing corners
proc read_libraries {} {
    foreach lef [lef_files] { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat [stdcell_libs $corner] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Set wire parasitics and layers
proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc load_stage {odb {tree_built 0}} {
    global flow_dont_use
    read_libraries
    read_db $odb
    # Port budgets follow the tree once it is built
    set ::clock_tree_built $tree_built
    read_constraints
    set_parasitics
    set_dont_use $flow_dont_use
}

# Read the mode's constraints, the flow's scan constraints and the stage window
# A stage that reads them again (after the tree, on the global routes) takes
# the window off first: the mode's port budgets are read from clock-arrival
# path tags, and with the window set every core_clk tag names its endpoints,
# which made each such read take 20 to 35 minutes.
proc read_constraints {} {
    global sdc_file flow_sdc_file
    unset_stage_window
    read_sdc $sdc_file
    read_sdc $flow_sdc_file
    set_stage_window
}

# Endpoints of the fixed-latency path: the D pins of the datapath registers
# that carry a stage in their name (_d1 to _d16), and the inputs of the
# datapath memories other than the pattern RAM, which the stage registers
# and d0 write. scripts/check_stage_balance.tcl groups the same registers.
proc stage_window_pins {} {
    global path_unit macro_clock_pins
    set pins {}
    foreach cell [get_cells -hierarchical $path_unit/*] {
        set name [string map {\\ ""} [get_full_name $cell]]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            if {[string match -nocase *pattern* $name]} continue
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[lsearch -exact $macro_clock_pins [get_property $pin lib_pin_name]] < 0} { lappend pins $pin }
            }
            continue
        }
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        if {[regexp {_d([0-9]+)(?=[\[.$]|$)} [lindex [split $name /] end]]} { lappend pins [$cell find_pin D] }
    }
    return $pins
}

# Hold every path from core_clk into a stage endpoint to the stage window,
# so that each repair also shortens the longest stages. The specification
# bounds the spread of the stage delays at the slow corner (20% of the
# period), and the shortest stages lie near 560 ps, so a stage longer than
# the window is repaired like a setup miss. The window counts the delay as
# the stage-balance check does, from the clock edge to the capture with the
# setup time; the setup uncertainty is added back because the tool takes
# it from a path delay as well. The flow only: sign-off reads the modes' SDC.
proc set_stage_window {} {
    global stage_window_ps sdc_file
    set pins [stage_window_pins]
    if {[llength $pins] == 0} { error "stage window: no stage endpoint found" }
    set file [open $sdc_file]
    set text [read $file]
    close $file
    if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $text -> uncertainty]} {
        error "stage window: no setup uncertainty in $sdc_file"
    }
    set_max_delay [expr {$stage_window_ps + $uncertainty}] -from [get_clocks core_clk] -to $pins
    set ::stage_window_set $pins
    puts "stage window: [llength $pins] endpoints held to $stage_window_ps ps"
}

# Take the stage window off, where it is set
# Steps that read clock arrivals from path tags (the clock-gate balance, the
# port budgets) run without it; it constrains no clock arrival.
proc unset_stage_window {} {
    if {![info exists ::stage_window_set]} return
    unset_path_exceptions -from [get_clocks core_clk] -to $::stage_window_set
    unset ::stage_window_set
    puts "stage window: taken off"
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb.tmp
    file rename -force $out_dir/$name.odb.tmp $out_dir/$name.odb
}

# Masters by role
proc block_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc insts_of_master {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
    }
    return $found
}

proc stdcell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($area) / $microns / $microns}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Report timing of the functional mode
proc report_stage {name {parasitics placement}} {
    global report_dir
    set file $report_dir/$name.timing.rpt
    if {$parasitics ne "spef"} { estimate_parasitics -$parasitics }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
    set summary [open $report_dir/$name.summary.txt w]
    foreach corner {slow fast} {
        puts $summary "$corner wns_ps [format %.1f [sta::worst_slack -max -corner $corner]]"
    }
    puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
    puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
    puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
    puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
    puts $summary "stdcell_area_um2 [format %.1f [stdcell_area]]"
    puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
    close $summary
    puts [exec cat $report_dir/$name.summary.txt]
}

# Pass-through stages
# Follow each pass_in bit forward and each pass_out bit backward through
# buffers and inverters to its register, so that the stages are found by
# connection and not by name.
proc pass_stage_flops {} {
    set block [ord::get_db_block]
    set first {}
    set second {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match pass_in_* $name]} {
            set nets [list [$bterm getNet]]
            for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
                            dict set first $name $inst
                        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal]} { lappend next [$out getNet] }
                            }
                        }
                    }
                }
                set nets $next
            }
        } elseif {[string match pass_out_* $name]} {
            set net [$bterm getNet]
            for {set depth 0} {$depth < 4} {incr depth} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { set driver $iterm }
                }
                if {$driver eq ""} break
                set inst [$driver getInst]
                if {[regexp {^(SDFH|DFFHQN)x} [[$inst getMaster] getName]]} {
                    dict set second $name $inst
                    break
                }
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
                set net [[$inst findITerm A] getNet]
            }
        }
    }
    return [list $first $second]
}
