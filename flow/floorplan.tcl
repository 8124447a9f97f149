# Rajah-FHA floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read the netlist
read_libraries
read_verilog $out_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]

# Swap every flop for its scan flop
swap_scan_flops

# Measure the cells and memories
set macro_area 0
foreach inst [block_insts] {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area [stdcell_area]
puts "floorplan: standard cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"

proc by_name {a b} {
    return [string compare [$a getName] [$b getName]]
}

# Find the memories by master
set coef_banks [lsort -command by_name [insts_of_master fakeram7_2048x39]]
set word_rams [insts_of_master fakeram_256x64]
set bitmap [lindex [insts_of_master fakeregfile_128x64] 0]
if {[llength $coef_banks] != 2 || [llength $word_rams] != 3 || $bitmap eq ""} {
    error "floorplan: expected 2 fakeram7_2048x39, 3 fakeram_256x64 and 1 fakeregfile_128x64"
}

# Tell the pattern RAM from the accumulator banks by the word on its name
# Stop when none carries it, because an accumulator bank put in its
# place would leave the pattern RAM at the north edge between the banks.
set pattern_ram ""
set accumulators {}
foreach inst [lsort -command by_name $word_rams] {
    if {$pattern_ram eq "" && [string match -nocase *pattern* [$inst getName]]} {
        set pattern_ram $inst
    } else {
        lappend accumulators $inst
    }
}
if {$pattern_ram eq ""} {
    error "floorplan: no fakeram_256x64 is named as the pattern RAM: [lmap inst $word_rams { $inst getName }]"
}

# Round a length to a grid
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Place a memory with its lower left corner at x y
proc place_memory {inst x y orient} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Lay out the outline fixed at RTL freeze
set llx $core_margin
set lly $core_margin
set urx [expr {$llx + $core_width}]
set ury [expr {$lly + $core_height}]
set core [list $llx $lly $urx $ury]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$urx + $core_margin}] [expr {$ury + $core_margin}]] \
    -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# Put the coefficient banks flush with the west and east edges, pins inward
set coef_width [microns [[[lindex $coef_banks 0] getMaster] getWidth]]
set coef_height [microns [[[lindex $coef_banks 0] getMaster] getHeight]]
set coef_y [expr {$lly + [snap [expr {($core_height - $coef_height) / 2}] $memory_grid]}]
place_memory [lindex $coef_banks 0] $llx $coef_y MY
place_memory [lindex $coef_banks 1] [expr {$urx - $coef_width}] $coef_y R0

# Put the bitmap at the south edge, east of the pass-through column, pins east
set keepout [expr {$macro_halo + $macro_pin_channel}]
set channel_x [expr {$llx + $coef_width + 2 * $keepout + $pass_column_width}]
place_memory $bitmap [snap $channel_x $site_width] $lly MY

# Put the pattern RAM in the north-west corner above the west bank, pins east
# Below the top of the bank it would stand in the rows of the
# first-stage pass-through registers.
set pattern_height [microns [[$pattern_ram getMaster] getHeight]]
set pattern_y [expr {$lly + floor(($core_height - $pattern_height) / $memory_grid) * $memory_grid}]
if {$pattern_y - $macro_halo < $coef_y + $coef_height + $macro_halo} {
    error "floorplan: no room for the pattern RAM above the west bank"
}
place_memory $pattern_ram $llx $pattern_y MY

# Put the accumulator banks back to back at the north edge, pins outward
set word_width [microns [[[lindex $accumulators 0] getMaster] getWidth]]
set word_height [microns [[[lindex $accumulators 0] getMaster] getHeight]]
set middle [expr {($llx + $urx) / 2}]
set top [expr {$lly + floor(($core_height - $word_height) / $memory_grid) * $memory_grid}]
place_memory [lindex $accumulators 0] [snap [expr {$middle - $macro_halo - $word_width}] $site_width] $top R0
place_memory [lindex $accumulators 1] [snap [expr {$middle + $macro_halo}] $site_width] $top MY

# Cut rows around the memories, wider at the sides for pin access, and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$macro_halo + $macro_pin_channel}] -halo_width_y $macro_halo

# Report the utilization against the figure fixed at freeze
set tap_area [expr {[llength [insts_of_master $tap_master]] * \
    [microns [[[ord::get_db] findMaster $tap_master] getWidth]] * $row_height}]
set utilization [expr {($cell_area + $tap_area) / ($core_width * $core_height - $macro_area)}]
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, taps [format %.1f $tap_area] um2"
puts "floorplan: utilization [format %.2f [expr {100 * $utilization}]]% of the core less the memories,\
    against [format %.0f [expr {100 * $target_utilization}]]% at freeze"

# Place the pins
source $::env(FLOW_DIR)/pins.tcl

# Put each pass-through register beside its own pin, just inside the coefficient banks
# Each takes the first free site of its row next to the bank, inside the
# end cap, and stays firm through placement.
set tap_width [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
lassign [pass_stage_flops] first_stage second_stage
if {[dict size $first_stage] != 288 || [dict size $second_stage] != 288} {
    error "floorplan: found [dict size $first_stage] first and [dict size $second_stage] second pass-through registers, not 288"
}
foreach side {west east} bank $coef_banks registers [list $first_stage $second_stage] {
    set box [$bank getBBox]
    dict for {port inst} $registers {
        set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$inst getMaster] getWidth]
        set place ""
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$pin_y < [$row_box yMin] || $pin_y >= [$row_box yMax]} continue
            if {$side eq "west" && [$row_box xMin] >= [$box xMax] && [$row_box xMin] < [$box xMax] + [dbu 10]} {
                set place [list [expr {[$row_box xMin] + [dbu $tap_width]}] [$row_box yMin] [$row getOrient]]
            }
            if {$side eq "east" && [$row_box xMax] <= [$box xMin] && [$row_box xMax] > [$box xMin] - [dbu 10]} {
                set place [list [expr {[$row_box xMax] - [dbu $tap_width] - $width}] [$row_box yMin] [$row getOrient]]
            }
        }
        if {$place eq ""} { error "floorplan: no row beside the $side bank for $port" }
        lassign $place x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "floorplan: [dict size $registers] pass-through registers placed $side beside their pins"
}

# Build the power grid
source $::env(FLOW_DIR)/pdn.tcl

# Report and save
report_design_area
save_stage 2_floorplan
