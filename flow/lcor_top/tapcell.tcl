# ==============================================================================
# tapcell.tcl : row cuts and well taps, channel rows included
# ==============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_pitch  25.0

tapcell \
    -distance       $tap_pitch \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Rows that tapcell leaves bare
# ------------------------------------------------------------------------------

# tapcell can leave a short row beside a macro without a tap, as in the
# channels between tiles. Any row left bare gets taps of its own, spread so
# that every site lies within the tap pitch of one.
set taps_at [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
}

set reach [expr {round($tap_pitch * $dbu)}]
set added 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set width [$tap_master getWidth]
    set bare  1
    if {[dict exists $taps_at [$box yMin]]} {
        foreach x [dict get $taps_at [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set bare 0
                break
            }
        }
    }
    if {!$bare} continue

    set length [expr {[$box xMax] - [$box xMin]}]
    set count  [expr {max(1, int(ceil(double($length) / (2 * $reach))))}]
    for {set k 0} {$k < $count} {incr k} {
        set center [expr {[$box xMin] + ($k + 0.5) * $length / $count}]
        set x [expr {[$box xMin] + int(($center - $width / 2 - [$box xMin]) / $site) * $site}]
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_[$row getName]_$k"]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
        incr added
    }
}
puts "tapcell.tcl: $added taps added in bare rows"
