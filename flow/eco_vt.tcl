# Rajah-FHA: threshold swaps on the routed database

# Settings
set eco_vt_rounds 6
set eco_vt_target_ps 5.0
set eco_vt_paths 400
set eco_vt_hold_guard_ps 10.0

# Give the cells of the failing setup paths the fastest threshold
# Paths under a small positive target count as failing, since sign-off
# extracts the wires on its own.
# Flavours of one cell share their footprint and pins, so a swap needs no
# new routing. Registers and the cells of the clock trees keep their
# flavour, since a faster clock-to-output or tree would take hold margin.
# A cell whose output has less hold slack than the guard keeps its flavour
# too, and a round that leaves worse hold is taken back. In R08 the global
# routes ended at -39.8 ps, on accumulator write data that a memory-input
# hold buffer had slowed, too late for any repair that moves a cell. On
# R06's routed database and SPEF four rounds swapped 649 cells and took
# setup from -152.6 to -16.9 ps, with hold unchanged.
proc swap_failing_paths_to_slvt {target_ps max_rounds max_paths hold_guard_ps slvt_limit} {
    set block [ord::get_db_block]
    set swapped 0
    set applied {}
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set worst [sta::worst_slack -max]
        set candidates {}
        set kept 0
        foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$target_ps * 1e-12 / [sta::unit_scale time]}] \
                              -group_path_count $max_paths -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL"} continue
                set name [get_full_name $inst]
                if {[dict exists $candidates $name]} continue
                set master [get_property $inst ref_name]
                if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} continue
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
                set db_inst [$block findInst $name]
                if {$db_inst eq "NULL"} continue
                set on_clock 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
                }
                if {$on_clock} continue
                set output ""
                foreach out [get_pins -of_objects $inst -filter "direction == output"] { set output $out }
                if {$output eq ""} continue
                set hold_path [sta::vertex_worst_slack_path [lindex [$output vertices] 0] min]
                if {$hold_path ne "NULL" && $hold_path ne "" && [$hold_path slack] * 1e12 < $hold_guard_ps} {
                    incr kept
                    continue
                }
                dict set candidates $name ${stem}SL
            }
        }
        puts "vt swap: round $round, worst setup slack [format %.1f $worst] ps,\
            [dict size $candidates] cells to swap, $kept kept for hold"
        if {![dict size $candidates]} break
        set hold_before [sta::worst_slack -min]
        set previous {}
        dict for {name master} $candidates {
            dict set previous $name [get_property [get_cells $name] ref_name]
            replace_cell [get_cells $name] $master
        }

        # Take the round back if it costs hold
        set hold_after [sta::worst_slack -min]
        if {$hold_after < min(0.0, $hold_before) - 0.5} {
            dict for {name master} $previous {
                replace_cell [get_cells $name] $master
            }
            puts "vt swap: round $round taken back, worst hold slack [format %.1f $hold_after] ps against [format %.1f $hold_before] ps"
            break
        }
        incr swapped [dict size $candidates]
        dict for {name master} $candidates {
            dict set applied [[$block findInst $name] getName] $master
        }

        # Stop short of the SLVT limit
        set cells 0
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![string match *_ASAP7_75t_* [$master getName]]} continue
            if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
            incr cells
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
        set share [expr {double($slvt) / $cells}]
        puts "vt swap: SLVT share [format %.1f [expr {100 * $share}]]%"
        if {$share > $slvt_limit} { error "vt swap: SLVT share [format %.3f $share] over $slvt_limit" }
    }
    puts "vt swap: $swapped cells swapped, worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
        worst hold slack [format %.1f [sta::worst_slack -min]] ps"
    return $applied
}
