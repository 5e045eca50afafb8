gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible [expr {$::env(PICTURE_GRID) ? "true" : "false"}]
gui::set_display_controls "Nets/Signal" visible false
if {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
save_image -width 1400 $::env(PICTURE_PNG)
