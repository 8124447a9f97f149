# Rajah-FHA layout picture

source $::env(FLOW_DIR)/setup.tcl
read_libraries
read_db $::env(PICTURE_DB)

# Show cells, memories and pins without the grid
set die [[ord::get_db_block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Show the routes only where asked, since they hide the cells
if {![info exists ::env(PICTURE_ROUTES)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1000 $::env(PICTURE_FILE)
exit
