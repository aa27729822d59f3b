# =============================================================================
# report.tcl : stage figures for the run records
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Counts and areas of the standard cells by kind and by threshold flavour.
# Taps, fill and decap are counted apart, as the sign-off cell count leaves
# them out. Returns a dict, for the block of the current design by default.
proc cell_census {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set census [dict create cells 0 area 0.0 flops 0 gates 0 latches 0 buffers 0 \
                          logic 0 physical 0 physical_area 0.0 macros 0]
  set flavours [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      dict incr census macros
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      dict incr census physical
      dict set census physical_area [expr {[dict get $census physical_area] + $area}]
      continue
    }
    dict incr census cells
    dict set census area [expr {[dict get $census area] + $area}]
    switch -regexp -- $name {
      {^(DFF|SDF|ASYNC_DFF)} { dict incr census flops }
      {^ICG}                 { dict incr census gates }
      {^(DHL|DLL)}           { dict incr census latches }
      {^(BUF|INV|HB)}        { dict incr census buffers }
      default                { dict incr census logic }
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  dict set census flavours $flavours
  return $census
}

proc format_census {census} {
  set cells [dict get $census cells]
  set lines {}
  lappend lines [format "%-24s %10d" "standard cells" $cells]
  lappend lines [format "%-24s %10.1f um2" "cell area" [dict get $census area]]
  foreach kind {flops gates latches buffers logic} {
    lappend lines [format "  %-22s %10d" $kind [dict get $census $kind]]
  }
  dict for {flavour count} [dict get $census flavours] {
    lappend lines [format "  %-22s %10d %6.1f%%" "flavour $flavour" $count \
                     [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  lappend lines [format "%-24s %10d %6.1f um2" "taps and other physical" \
                   [dict get $census physical] [dict get $census physical_area]]
  lappend lines [format "%-24s %10d" "macros" [dict get $census macros]]
  return [join $lines \n]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Cells, taps and macros over the core area, in percent.
proc core_utilization {census} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set used [expr {[dict get $census area] + [dict get $census physical_area]}]
  return [expr {100.0 * $used / $core_area}]
}

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Worst setup paths with their logic depth: slack, the number of cells
# between the start and end registers or ports, start and end pins.
proc report_worst_paths {count} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end   [$path_end pin]
    set cells {}
    set data  0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {$pin eq $start} {
        set data 1
        continue
      }
      if {!$data || $pin eq $end} continue
      set name [get_full_name [$pin instance]]
      if {[lindex $cells end] ne $name} {
        lappend cells $name
      }
    }
    if {[$start instance] ne "NULL"} {
      set cells [lsearch -all -inline -not -exact $cells [get_full_name [$start instance]]]
    }
    lappend lines [format "%8.1f ps  %3d levels  %s -> %s" \
                     [sta::time_sta_ui [$path_end slack]] [llength $cells] \
                     [get_full_name $start] [get_full_name $end]]
  }
  return [join $lines \n]
}

# Setup and hold figures, cells and outline of the current database, written
# to file and to the log. Each {port value} pair in cases is held by case
# analysis for a second list of worst paths, such as the functional ones.
proc report_stage {stage file {cases {}}} {
  set census [cell_census]
  set lines {}
  lappend lines "Stage $stage"
  lappend lines [format "%-24s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  lappend lines [format "%-24s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  lappend lines [format "%-24s %10.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  lappend lines [format "%-24s %10d" "setup failing endpoints" [sta::endpoint_violation_count max]]
  lappend lines [format_census $census]
  lappend lines [format "%-24s %10.1f %%" "utilization" [core_utilization $census]]
  lappend lines "Worst setup paths"
  lappend lines [report_worst_paths 10]

  if {[llength $cases]} {
    foreach {port value} $cases {
      set_case_analysis $value [get_ports $port]
    }
    lappend lines "Worst setup paths with [join $cases { at }]"
    lappend lines [format "%-24s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    lappend lines [format "%-24s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    lappend lines [report_worst_paths 10]
    foreach {port value} $cases {
      unset_case_analysis [get_ports $port]
    }
  }

  set text [join $lines \n]
  puts $text
  set channel [open $file w]
  puts $channel $text
  close $channel
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Signal and clock nets that carry routed wires.
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
