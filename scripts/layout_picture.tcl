# Layout picture of a database, for the run records
#
# Run with: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
# env ODB: the database; PICTURE: the PNG to write (absolute path); PICTURE_WIDTH: pixels across (900);
# PICTURE_VIEW: density (the default, a placement density map), routing (signal wires over the cells) or
# overview (the density map under the M5 to M7 wires)
# The script reads the database, opens the GUI off screen and sources itself again inside it to draw.

proc draw_layout_picture {} {
set width_px [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$die_width / $width_px}]

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
# Cells are smaller than a pixel at this scale, so the placement density map shows where they are.
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "density"}]
if {$view eq "routing"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Layers/M1" visible false
} elseif {$view eq "overview"} {
    # Show the cells and the SRAMs under the M6 and M7 signal wires only, so that both stay visible
    gui::set_display_controls "Shape Types/Routing/*" visible true
    foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6 V7 V8 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
} else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -resolution $resolution $::env(PICTURE)
puts "layout picture: $::env(PICTURE)"
}

if {![info exists ::layout_picture_drawing]} {
    set ::layout_picture_drawing 1
    file delete -force $::env(PICTURE)
    read_db $::env(ODB)
    gui::show "source [file normalize [info script]]" false
    if {![file exists $::env(PICTURE)]} {
        error "no picture written to $::env(PICTURE)"
    }
} else {
    draw_layout_picture
}
