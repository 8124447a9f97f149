# Rajah-FHA hand-off views

source $::env(FLOW_DIR)/setup.tcl
set view $::env(HANDOFF_VIEW)
set view_file $::env(HANDOFF_FILE)
set final_db $out_dir/6_final.odb
set spef_file $out_dir/6_final.spef

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: missing or empty input $path"
    }
}

proc report_block {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    puts "handoff: die [format %.3f [microns [$die dx]]] x [format %.3f [microns [$die dy]]] um,\
        [llength [$block getBTerms]] block terminals, [llength [$block getInsts]] instances"
}

# Abstract
# Every layer that the block uses, its own M8 and M9 straps included, is
# closed over the whole outline, so the chip reaches a copy only through
# its pins.
if {$view eq "abstract"} {
    require_file $final_db
    read_db $final_db
    report_block
    write_abstract_lef -bloat_occupied_layers $view_file.tmp
    file rename -force $view_file.tmp $view_file
    puts "handoff: wrote $view_file"
    exit
}

# Pick the corner of the timing view
set corner ""
foreach {name tag} $corner_tags {
    if {$tag eq $view} { set corner $name }
}
if {$corner eq ""} {
    error "handoff: HANDOFF_VIEW is '$view', not abstract or one of [dict values $corner_tags]"
}
foreach input [list $final_db $spef_file $sdc_file] { require_file $input }

# Load one corner only
# With both corners in one session the fast view gets the slow corner's
# clock-to-output, which would hide hold misses at the chip level.
foreach lib [concat [stdcell_libs $corner] [macro_libs]] { read_liberty $lib }
read_db $final_db
report_block

# Drop the driving cells from the functional constraints
# write_timing_model counts the clock port's driving cell into every arc,
# and the chip's own drivers are timed at the chip level.
set source [open $sdc_file]
set text [read $source]
close $source
set removed [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text "" text]
set view_sdc $out_dir/handoff_$view.sdc
set filtered [open $view_sdc w]
puts -nonewline $filtered $text
close $filtered
puts "handoff: $corner corner, $removed set_driving_cell lines left out in $view_sdc"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics
read_spef $spef_file

# Write the timing model
write_timing_model -library_name ${design_name}_$view -cell_name $design_name $view_file.tmp
set model [open $view_file.tmp]
set text [read $model]
close $model

# Make the supply terminals power pins
# The model lists them as signal inputs, which the netlist does not have
# and which a synthesis tool at the chip level would tie off.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: no nominal voltage in the timing model"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    if {$type eq "POWER"} {
        append voltage_maps "  voltage_map ($name, $voltage);\n"
        set pg_type primary_power
    } else {
        append voltage_maps "  voltage_map ($name, 0.0);\n"
        set pg_type primary_ground
    }
    set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
    if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text]} {
        error "handoff: supply terminal $name is not in the timing model"
    }
}
regsub {nom_voltage[^\n]*\n} $text "&$voltage_maps" text

# Give the cell the area of its outline
# The model carries the placed cells' area, without the closing semicolon.
set die [[ord::get_db_block] getDieArea]
set outline_area [format %.3f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
if {![regsub {\n(\s*)area : [^\n]*\n} $text "\n\\1area : $outline_area;\n" text]} {
    error "handoff: no cell area in the timing model"
}

# Replace the view
set model [open $view_file.tmp w]
puts -nonewline $model $text
close $model
file rename -force $view_file.tmp $view_file
puts "handoff: wrote $view_file with supply pins at $voltage V and an area of $outline_area um2"
