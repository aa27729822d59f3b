# ==============================================================================
# blockages.tcl : keep strip logic off the tile array
# ==============================================================================

# Placement blockages cover every tile, so the strip's cells stay in the strip
# and the channels. They are added after the macro placer, which would count
# them against the area left for cells.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lcor_tile"} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
