# Rajah-FHA routed ECO for the sign-off's routing markers
#
# The detailed router counts the markers of its own iterations. The
# sign-off's routing check runs the router's checker afresh over the finished
# layout, and can mark a broken rule that the router's last iteration did not
# count. This stage takes the places of the sign-off's list of routing
# violations (ROUTE_ECO_VIOLATIONS), runs the router's checker in a box that
# reaches 2 um beyond each place, and takes the signal nets of the markers in
# that box together with the nets that the list names. Those nets lose their
# wires, keep their guides, and are routed again by the detailed router
# beside the untouched nets. The stage stops if a place gives no signal net
# or if the router ends with a violation; otherwise it saves the final
# database and writes its DEF, netlist and extraction again.

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/final_views.tcl
load_stage $out_dir/6_final.odb 1

# Settings
set route_eco_halo_um 2.0

# Places and net names of the sign-off's routing violations, whose lines read
# "RULE/LAYER: NAME and NAME at X Y um", where an instance's name starts with
# inst:. Returns a list of {x_um y_um names}.
proc signoff_routing_places {file} {
    if {![file exists $file]} { error "route eco: no list of routing violations $file" }
    set places {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^[^:]+/[^:/]+: (.+) at ([-0-9.]+) ([-0-9.]+) um$} $line -> names x y]} {
            close $handle
            error "route eco: unread line in $file: $line"
        }
        set nets {}
        foreach name [split [string map {" and " "\n"} $names] "\n"] {
            if {![string match inst:* $name]} { lappend nets $name }
        }
        lappend places [list $x $y $nets]
    }
    close $handle
    return $places
}

# Markers of the router's checker in a box: a list of {rule layer box sources}
proc box_markers {box report} {
    file delete -force $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} { error "route eco: the checker wrote no report $report" }
    set markers {}
    set handle [open $report]
    set rule ""
    set sources ""
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^violation type:\s*(.+)$} $line -> rule]} {
            set sources ""
        } elseif {[regexp {^srcs:\s*(.*)$} $line -> sources]} {
        } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list $rule $layer [list $x1 $y1 $x2 $y2] $sources]
            set rule ""
        } else {
            close $handle
            error "route eco: unread line in $report: $line"
        }
    }
    close $handle
    return $markers
}

# The signal net of a name, or NULL
proc signal_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {"\\" ""} $name]] }
    if {$net eq "NULL"} { set net [$block findNet [string map {"[" "\\[" "]" "\\]"} $name]] }
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} { return NULL }
    return $net
}

set microns [[ord::get_db_block] getDbUnitsPerMicron]
set places [signoff_routing_places $::env(ROUTE_ECO_VIOLATIONS)]
if {![llength $places]} { error "route eco: the list $::env(ROUTE_ECO_VIOLATIONS) holds no place" }
set nets {}
foreach place $places {
    lassign $place x y names
    set found {}
    foreach name $names {
        set net [signal_net $name]
        if {$net ne "NULL"} { dict set found [$net getName] $net }
    }
    set box [lmap value [list [expr {$x - $route_eco_halo_um}] [expr {$y - $route_eco_halo_um}] \
                             [expr {$x + $route_eco_halo_um}] [expr {$y + $route_eco_halo_um}]] {
        expr {round($value * $microns)}
    }]
    set markers [box_markers $box $report_dir/6_route_eco_box.rpt]
    foreach marker $markers {
        lassign $marker rule layer marker_box sources
        puts "route eco: at $x $y, $rule on $layer at $marker_box ($sources)"
        foreach source [split $sources " "] {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [signal_net $name]
            if {$net ne "NULL"} { dict set found [$net getName] $net }
        }
    }
    if {![dict size $found]} { error "route eco: no signal net at $x $y ($names)" }
    puts "route eco: at $x $y, [llength $markers] markers of the router's checker, nets [dict keys $found]"
    set nets [dict merge $nets $found]
}

# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231, ROUTE_ECO_PINS, one instance pin a line): their nets are routed
# again too, so that the router can reach those pins afresh
if {[info exists ::env(ROUTE_ECO_PINS)] && [file exists $::env(ROUTE_ECO_PINS)]} {
    set handle [open $::env(ROUTE_ECO_PINS)]
    foreach name [split [read $handle] "\n"] {
        if {$name eq ""} continue
        if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { error "route eco: unread pin $name" }
        set inst [[ord::get_db_block] findInst $inst_name]
        if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {"\\" ""} $inst_name]] }
        if {$inst eq "NULL"} { error "route eco: no instance $inst_name" }
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} { error "route eco: pin $name is on no net" }
        puts "route eco: pin $name without an access point, net [$net getName]"
        dict set nets [$net getName] $net
    }
    close $handle
}

# Route the nets again from their guides
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route eco: [dict size $nets] nets routed again"
detailed_route -output_drc $report_dir/6_route_eco_drc.rpt -verbose 1
set left [drt::detailed_route_num_drvs]
if {$left} { error "route eco: the detailed router ends with $left violations, see $report_dir/6_route_eco_drc.rpt" }

# Save, then write the views
save_stage 6_final
write_final_views
