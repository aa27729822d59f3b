# ==============================================================================
# image.tcl : layout picture of the top
# ==============================================================================

read_db $::env(TOP_IMAGE_ODB)

gui::set_display_controls "*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# Cells, macros and pins alone: the supply straps would hide the strip.
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
    gui::set_display_controls "Layers/$layer" visible false
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 600 \
    $::env(TOP_IMAGE)
