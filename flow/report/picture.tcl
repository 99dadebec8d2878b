# PLACEMENT PICTURE
# Cells show by their first-metal shapes. Supply nets and routing are left out,
# since the straps hide the cells at this size.
read_db $::env(PICTURE_DB)
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
