# =============================================================================
# image.tcl : layout picture of the routed tile
# =============================================================================

read_db $::env(TILE_IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true

save_image -resolution 0.05 $::env(TILE_IMAGE)
