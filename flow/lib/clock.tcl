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

# Latency of the clock's rising edge at every rising-edge register clock pin,
# in ps, as a dict from corner to a dict from pin name to {early late}.
# Clock gates are no sinks. The clock must be propagated.
proc register_latencies {clock_name} {
  set clock [sta::find_clock $clock_name]
  set rise  [$clock time rise]
  sta::worst_slack_cmd max
  set found [dict create]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered -rise_clock $clock_name] {
    set vertex [lindex [$pin vertices] 0]
    set name [get_full_name $pin]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner clock]} continue
        if {$clock ne $clock_name} continue
        set time [sta::time_sta_ui [expr {[$path arrival] - $rise}]]
        if {[dict exists $found $corner $name $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $corner $name $side]]
        }
        dict set found $corner $name $side $time
      }
      $paths finish
    }
  }
  return [dict map {corner pins} $found {
    dict map {name sides} $pins { list [dict get $sides min] [dict get $sides max] }
  }]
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
