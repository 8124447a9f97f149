# Rajah-FHA test input for the routed ECO: plants M4 corner-spacing markers
# in a finished database, so that the sign-off's routing check lists them
# and `make signoff` has to mend them.
#
# CORNER_SITES names a file of lines "A_NET XR XNEW Y B_NET XB YB" (database
# units) from tests/route_marker/corner_sites.py. For each line a new M4
# path of net A is added from 24 nm inside its end XR to XNEW on track Y, so
# that its end lies 28 nm along and 24 nm across from net B's corner at XB.
# The router's checker is then run in a 2 um box around each place and its
# markers are printed. With CORNER_SAVE=1 the database is saved as
# 6_final.odb of BUILD_DIR and the final views (DEF, netlist, extraction) are
# written again; otherwise nothing is saved.
#
# Run with: BUILD_DIR=... CORNER_SITES=... openroad -no_init -no_splash -exit \
#     -threads 8 tests/route_marker/plant_corner.tcl

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/final_views.tcl
load_stage $out_dir/6_final.odb 1

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set microns [$block getDbUnitsPerMicron]
set handle [open $::env(CORNER_SITES)]
set sites {}
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 7} { error "plant: unread line $line" }
    lappend sites $line
}
close $handle
if {![llength $sites]} { error "plant: no site in $::env(CORNER_SITES)" }

foreach site $sites {
    lassign $site a_name xr xnew y b_name xb yb
    set net [$block findNet [string map {"\\" ""} $a_name]]
    if {$net eq "NULL"} { set net [$block findNet $a_name] }
    if {$net eq "NULL"} { error "plant: no net $a_name" }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m4 ROUTED
    # a path point stands half the wire's width inside the wire's end
    $encoder addPoint [expr {$xr - 12}] $y
    $encoder addPoint [expr {$xnew - 12}] $y
    $encoder end
    puts "plant: net [$net getName] M4 at y [expr {$y / double($microns)}] um lengthened from [expr {$xr / double($microns)}] to [expr {$xnew / double($microns)}] um, next to $b_name at [expr {$xb / double($microns)}] [expr {$yb / double($microns)}] um"
}

foreach site $sites {
    lassign $site a_name xr xnew y
    set box [list [expr {$xnew - 2 * $microns}] [expr {$y - 2 * $microns}] [expr {$xnew + 2 * $microns}] [expr {$y + 2 * $microns}]]
    set report $report_dir/plant_corner_box.rpt
    file delete -force $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} { error "plant: the checker wrote no report" }
    set text [string trim [read [set h [open $report]]]]
    close $h
    puts "plant: the router's checker in the box [lmap v $box {expr {$v / double($microns)}}] um:"
    puts [expr {$text eq "" ? "  no marker" : $text}]
}

if {[info exists ::env(CORNER_SAVE)] && $::env(CORNER_SAVE) eq "1"} {
    save_stage 6_final
    write_final_views
    puts "plant: saved $out_dir/6_final.odb and its views"
}
