# =============================================================================
# clock.tcl : clock tree queries and insertion figures
# =============================================================================

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

# True once the net of clock_port drives a buffer or an inverter, which the
# tree builder puts at the root. Before the tree the port drives only the
# registers and clock gates.
proc clock_tree_built {clock_port} {
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Insertion and skew
# -----------------------------------------------------------------------------

# Arrivals of the clock's rising edge at a pin, in ps from the edge, as a
# dict from corner to {early late}.
proc clock_arrivals {clock_name pin} {
  set rise   [[sta::find_clock $clock_name] time rise]
  set vertex [lindex [$pin vertices] 0]
  set found  [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
      if {$clock ne $clock_name} continue
      set time [sta::time_sta_ui [expr {[$path arrival] - $rise}]]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return [dict map {corner sides} $found { list [dict get $sides min] [dict get $sides max] }]
}

# Latency of the clock's rising edge from the clock port to every
# rising-edge register clock pin, in ps, as a dict from corner to a dict from
# pin name to {early late}. It counts from the first cell that the port
# drives, so that the delay of the outside driver, which the constraints
# model at the port, is left out while its slew stays. Clock gates are no
# sinks. The clock must be propagated.
proc register_latencies {clock_name clock_port} {
  sta::worst_slack_cmd max
  set source [dict create]
  set net [[[ord::get_db_block] findBTerm $clock_port] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {corner times} [clock_arrivals $clock_name $pin] {
      if {[dict exists $source $corner]} {
        set times [list [expr {min([lindex $times 0], [lindex [dict get $source $corner] 0])}] \
                        [expr {min([lindex $times 1], [lindex [dict get $source $corner] 1])}]]
      }
      dict set source $corner $times
    }
  }

  set found [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered -rise_clock $clock_name] {
    set name [get_full_name $pin]
    dict for {corner times} [clock_arrivals $clock_name $pin] {
      lassign [dict get $source $corner] port_early port_late
      lassign $times early late
      dict set found $corner $name [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
    }
  }
  return $found
}

# Insertion and skew of one corner's latencies from register_latencies. Each
# register's latency is taken midway between its early and late arrival, so
# that the on-chip derates, which have a budget of their own, are left out.
# The dict holds the lowest and highest latency with their pins, their
# difference as skew, and the latest late arrival.
proc latency_spread {latencies} {
  set low  ""
  set high ""
  set late ""
  dict for {pin times} $latencies {
    lassign $times early latest
    set middle [expr {($early + $latest) / 2.0}]
    if {$low eq "" || $middle < $low} {
      set low $middle
      set low_pin $pin
    }
    if {$high eq "" || $middle > $high} {
      set high $middle
      set high_pin $pin
    }
    if {$late eq "" || $latest > $late} {
      set late $latest
    }
  }
  if {$low eq ""} {
    error "no register clock pin has a latency"
  }
  return [dict create low $low high $high skew [expr {$high - $low}] late $late \
                      low_pin $low_pin high_pin $high_pin count [dict size $latencies]]
}

# Prints the insertion from clock_port and the skew of clock at every corner
# against limits, in which each entry is {corner figure ps}, with figure
# latency (the latest late arrival) or skew. Returns a dict with spreads,
# from corner to its latency_spread, and failures, a list of the limits
# missed.
proc report_clock_tree {clock clock_port limits} {
  set spreads [dict create]
  set failures {}
  dict for {corner latencies} [register_latencies $clock $clock_port] {
    set spread [latency_spread $latencies]
    dict set spreads $corner $spread
    puts [format "Clock %s at %s: %d registers, latency %.1f to %.1f ps (latest late arrival %.1f ps), skew %.1f ps" \
            $clock $corner [dict get $spread count] [dict get $spread low] [dict get $spread high] \
            [dict get $spread late] [dict get $spread skew]]
    puts "  earliest [dict get $spread low_pin]"
    puts "  latest   [dict get $spread high_pin]"
  }
  foreach limit $limits {
    lassign $limit corner figure bound
    if {![dict exists $spreads $corner]} {
      error "no latencies at corner $corner"
    }
    set value [dict get $spreads $corner [expr {$figure eq "latency" ? "late" : "skew"}]]
    set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
    puts [format "%s clock %s at %s: %.1f ps, limit %s ps" $verdict $figure $corner $value $bound]
    if {$verdict eq "FAIL"} {
      lappend failures [list $corner $figure $value $bound]
    }
  }
  return [dict create spreads $spreads failures $failures]
}
