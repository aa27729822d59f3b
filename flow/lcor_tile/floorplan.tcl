# =============================================================================
# floorplan.tcl : lag slices, drain spine and south-edge pins
# =============================================================================

source flow/lcor_tile/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]

set site_width [expr {[$site getWidth] / double($dbu)}]
set core_x0    [expr {[$core xMin] / double($dbu)}]
set core_y0    [expr {[$core yMin] / double($dbu)}]
set core_x1    [expr {[$core xMax] / double($dbu)}]
set core_y1    [expr {[$core yMax] / double($dbu)}]
set centre     [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# -----------------------------------------------------------------------------
# Columns
# -----------------------------------------------------------------------------

# Lags 0 to 15 fill the west half and lags 16 to 31 the east half, in slices
# of four lags, each slice holding its counters, adders and read selects. The
# spine between the halves holds the pin registers, the drain selection and
# the peak finder, which read every slice.
set slices      [expr {$tile::lags / $tile::lags_per_slice}]
set core_width  [expr {$core_x1 - $core_x0}]
set spine_width [expr {round($core_width * $tile::spine_fraction / $site_width) * $site_width}]
set slice_width [expr {($core_width - $spine_width) / $slices}]
set spine_x0    [expr {$core_x0 + $slices / 2 * $slice_width}]
set spine_x1    [expr {$spine_x0 + $spine_width}]

set slice_spans {}
for {set slice 0} {$slice < $slices} {incr slice} {
  if {$slice < $slices / 2} {
    set x0 [expr {$core_x0 + $slice * $slice_width}]
  } else {
    set x0 [expr {$spine_x1 + ($slice - $slices / 2) * $slice_width}]
  }
  lappend slice_spans [list $x0 [expr {$x0 + $slice_width}]]
}

# -----------------------------------------------------------------------------
# Lag slices
# -----------------------------------------------------------------------------

# The counter flops of each slice are fenced into a full-height column at the
# slice's centre, wide enough for as many flops side by side as fill
# counter_fill of its rows, plus a tap. The adders, saturation and read
# selects stay free on both sides, where the placer pulls them next to their
# counters and repair buffers find room. A fence over the whole slice does not
# serve, as the placer keeps every cell outside a fence that is not its own.
set counters [instances_by_index $tile::lag_flop_pattern]
if {[dict size $counters] != $tile::lags} {
  error "found counters of [dict size $counters] lags, expected $tile::lags"
}

set rows      [llength [$block getRows]]
set tap_width [expr {[[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu)}]

for {set slice 0} {$slice < $slices} {incr slice} {
  set members {}
  for {set lag [expr {$slice * $tile::lags_per_slice}]} \
      {$lag < ($slice + 1) * $tile::lags_per_slice} {incr lag} {
    lappend members {*}[dict get $counters $lag]
  }
  set per_row [expr {int(ceil([llength $members] / ($rows * $tile::counter_fill)))}]
  set width   [expr {$per_row * [scan_width $tile::scan_twins $members] + $tap_width}]
  set sites   [expr {int(ceil($width / $site_width - 1e-6))}]

  lassign [lindex $slice_spans $slice] x0 x1
  set offset    [expr {round((($x0 + $x1 - $sites * $site_width) / 2 - $core_x0) / $site_width)}]
  set column_x0 [expr {$core_x0 + $offset * $site_width}]
  set column_x1 [expr {$column_x0 + $sites * $site_width}]
  create_fence lag_slice_$slice [list $column_x0 $core_y0 $column_x1 $core_y1] $members

  puts [format "Lag slice %d: x %.2f to %.2f um, %d counter flops in x %.2f to %.2f um" \
          $slice $x0 $x1 [llength $members] $column_x0 $column_x1]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each lag's two code bits enter under its slice.
for {set slice 0} {$slice < $slices} {incr slice} {
  set names {}
  for {set lag [expr {$slice * $tile::lags_per_slice}]} \
      {$lag < ($slice + 1) * $tile::lags_per_slice} {incr lag} {
    lappend names "upd_code\[$lag\]" "upd_code\[[expr {$lag + $tile::lags}]\]"
  }
  south_pins $names {*}[lindex $slice_spans $slice]
}

# The clock enters at the centre of the south edge. The update controls and
# the low drain half lie west of it, the drain request and the high half east
# of it, all under the spine.
set clock_gap 0.5
set west_pins [concat [bus_bits upd_valid 0 1] [bus_bits upd_pixel 0 5] ctl_clear rst_n \
                 scan_en [bus_bits scan_in 0 1] [bus_bits drn_data 31 0]]
set east_pins [concat drn_req [bus_bits drn_beat 0 5] drn_valid [bus_bits drn_data 32 63] \
                 [bus_bits scan_out 0 1]]

south_pins $west_pins $spine_x0 [expr {$centre - $clock_gap}]
south_pins $east_pins [expr {$centre + $clock_gap}] $spine_x1

place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.084} \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
