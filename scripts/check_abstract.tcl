# Rajah-FHA abstract read-back

# Report any Tcl error as a failure of the check
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        puts "FAIL abstract: $message"
        exit 1
    }
    puts "FAIL abstract: ended without a verdict"
    exit 1
}

foreach name {CHECK_DB CHECK_LEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL abstract: $name is not set"
        exit 1
    }
}
set database [file normalize $::env(CHECK_DB)]
set lef_file [file normalize $::env(CHECK_LEF)]
set design_name rajah_fha
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set edge_layers {west M4 east M4 south M5 north M5}
set supply_layer M9

proc stop {message} {
    puts "FAIL abstract: $message"
    exit 1
}

# Cut a rectangle out of each rectangle of a list
proc subtract {rects cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set left {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend left $rect
            continue
        }
        if {$cy1 < $y1} { lappend left [list $x0 $cy1 $x1 $y1] }
        if {$cy0 > $y0} { lappend left [list $x0 $y0 $x1 $cy0] }
        set ylo [expr {max($y0, $cy0)}]
        set yhi [expr {min($y1, $cy1)}]
        if {$cx0 > $x0} { lappend left [list $x0 $ylo $cx0 $yhi] }
        if {$cx1 < $x1} { lappend left [list $cx1 $ylo $x1 $yhi] }
    }
    return $left
}

proc box_rect {box {dx 0} {dy 0}} {
    return [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
}

proc area_um2 {rects microns} {
    set area 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    return [expr {$area / $microns / $microns}]
}

# Read the database's own outline and terminals
puts "abstract: reading $database"
if {![file isfile $database]} { stop "$database not found" }
read_db $database
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]
set terminals {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_rect $box $die_x $die_y]]
        }
    }
    dict set terminals [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
puts "abstract: die [expr {double($width) / $microns}] x [expr {double($height) / $microns}] um, [dict size $terminals] block terminals"

# Read the abstract into the same session
puts "abstract: reading $lef_file"
if {![file isfile $lef_file]} { stop "$lef_file not found" }
read_lef $lef_file
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL" || $master eq ""} { stop "$lef_file has no macro $design_name" }
if {[$master getType] ne "BLOCK"} { stop "$design_name is of class [$master getType], not BLOCK" }
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    stop "$design_name is [$master getWidth] x [$master getHeight] in the abstract and $width x $height in the database (dbu)"
}

# Compare every pin with its terminal
set failures {}
set pins {}
set layer_pins {}
set edge_counts {west 0 east 0 south 0 north 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend shapes [list $layer {*}[box_rect $box]]
            dict lappend layer_pins $layer [box_rect $box]
        }
    }
    set shapes [lsort $shapes]
    dict set pins $name 1
    if {![dict exists $terminals $name]} {
        lappend failures "pin $name is in the abstract but not in the database"
        continue
    }
    lassign [dict get $terminals $name] io_type sig_type terminal_shapes
    if {[$mterm getIoType] ne $io_type} { lappend failures "pin $name is [$mterm getIoType] in the abstract and $io_type in the database" }
    if {[$mterm getSigType] ne $sig_type} { lappend failures "pin $name is [$mterm getSigType] in the abstract and $sig_type in the database" }
    if {$shapes ne $terminal_shapes} {
        lappend failures "pin $name has the shapes {[lrange $shapes 0 1]} in the abstract and {[lrange $terminal_shapes 0 1]} in the database"
    }
    if {![llength $shapes]} {
        lappend failures "pin $name has no shape"
        continue
    }
    # Supply pins on the top layer, signal pins at an edge on its own layer
    if {$sig_type in {POWER GROUND}} {
        foreach shape $shapes {
            if {[lindex $shape 0] ne $supply_layer} { lappend failures "supply pin $name has a shape on [lindex $shape 0], not $supply_layer" }
        }
        continue
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set edges {}
        if {$x0 == 0} { lappend edges west }
        if {$x1 == $width} { lappend edges east }
        if {$y0 == 0} { lappend edges south }
        if {$y1 == $height} { lappend edges north }
        if {[llength $edges] != 1} {
            lappend failures "pin $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] of the outline"
            continue
        }
        set edge [lindex $edges 0]
        if {$layer ne [dict get $edge_layers $edge]} {
            lappend failures "pin $name is on $layer at the $edge edge, where pins are on [dict get $edge_layers $edge]"
        }
        dict incr edge_counts $edge
    }
}
dict for {name terminal} $terminals {
    if {![dict exists $pins $name]} { lappend failures "terminal $name of the database has no pin in the abstract" }
}
foreach kind {POWER GROUND} {
    set count 0
    dict for {name terminal} $terminals { if {[lindex $terminal 1] eq $kind} { incr count } }
    if {$count == 0} { lappend failures "the database has no $kind terminal" }
}
puts "abstract: [dict size $pins] pins, by edge: [join [lmap {edge count} $edge_counts { format "%s %d" $edge $count }] {, }]"

# Check that each routing layer is closed
# The outline less the obstructions may leave only the layer's own pins.
set outline [list [list 0 0 $width $height]]
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || $layer eq ""} continue
    dict lappend obstructions [$layer getName] [box_rect $box]
}
foreach layer [concat $closed_layers M8 $supply_layer] {
    set open $outline
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] { set open [subtract $open $rect] }
    }
    set open_area [area_um2 $open $microns]
    if {[dict exists $layer_pins $layer]} {
        foreach rect [dict get $layer_pins $layer] { set open [subtract $open $rect] }
    }
    set left_area [area_um2 $open $microns]
    puts [format "abstract: %s is open over %.3f um2, %.3f um2 of it outside the pins" $layer $open_area $left_area]
    if {$layer in $closed_layers} {
        puts [format "FIGURE abstract_open_%s_um2 %.3f" $layer $left_area]
        if {$left_area > 0} { lappend failures [format "%s is open over %.3f um2 outside the pins" $layer $left_area] }
    }
}

puts "FIGURE abstract_pins [dict size $pins]"
puts "FIGURE abstract_terminals [dict size $terminals]"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "abstract: $failure" }
    if {[llength $failures] > 20} { puts "abstract: and [expr {[llength $failures] - 20}] more" }
    stop "[llength $failures] faults in $lef_file against $database"
}
puts "PASS abstract: $lef_file has the outline and every pin of $database, and M1 to M7 are closed outside the pins"
exit 0
