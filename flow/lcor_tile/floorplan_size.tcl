# =============================================================================
# floorplan_size.tcl : square outline from the synthesized area
# =============================================================================

source flow/lcor_tile/setup.tcl

# Dead logic goes before the area is measured, as the floorplan step would
# remove it after the outline is set.
eliminate_dead_logic

set cell_area   [instances_area [[ord::get_db_block] getInsts]]
set scan_growth [scan_area_growth $tile::scan_twins]
set core_side   [square_side [expr {$cell_area + $scan_growth}] $tile::utilization $tile::outline_grid]
set margin      $tile::core_margin
set core_top    [expr {$margin + $core_side}]
set die_side    [expr {$core_top + $margin}]

puts [format "Outline: %.1f um2 of cells, %.1f um2 from scan, core %.2f um square, die %.2f um" \
        $cell_area $scan_growth $core_side $die_side]

set ::env(DIE_AREA)  "0 0 $die_side $die_side"
set ::env(CORE_AREA) "$margin $margin $core_top $core_top"
unset -nocomplain ::env(CORE_UTILIZATION)
