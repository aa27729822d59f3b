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

# -----------------------------------------------------------------------------
# Root and branches
# -----------------------------------------------------------------------------

# Splits the net of clock_port into the tree's top level. A root buffer of
# root_master at the port drives every clock gate that the port drove and a
# branch buffer of branch_master at the centre of the registers that the
# port drove, which then hang on the branch buffer.
proc build_clock_root {clock_port root_master branch_master} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $clock_port]
  set net   [$port getNet]
  set box   [$port getBBox]
  set core  [$block getCoreArea]

  set gates {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      lappend gates $iterm
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    } else {
      error "clock port $clock_port drives [[$iterm getInst] getName] ([$master getName]), neither a gate nor a register"
    }
  }

  set root_net [odb::dbNet_create $block ${clock_port}_root]
  set branch_net [odb::dbNet_create $block ${clock_port}_registers]
  $root_net setSigType CLOCK
  $branch_net setSigType CLOCK
  foreach iterm [concat $gates $registers] {
    $iterm disconnect
  }
  foreach iterm $gates {
    $iterm connect $root_net
  }
  foreach iterm $registers {
    $iterm connect $branch_net
  }

  set x_pin [expr {([$box xMin] + [$box xMax]) / 2}]
  place_buffer ${clock_port}_root_buffer $root_master $net $root_net $x_pin [$core yMin]

  set x 0
  set y 0
  foreach iterm $registers {
    lassign [instance_centre [$iterm getInst]] x_register y_register
    incr x $x_register
    incr y $y_register
  }
  set count [llength $registers]
  place_buffer ${clock_port}_registers_buffer $branch_master $root_net $branch_net \
    [expr {$x / $count}] [expr {$y / $count}]

  puts "Clock root: [llength $gates] clock gates and a branch of $count registers"
}

# Roots of the branches below the top level that build_clock_root made: the
# clock gates and the registers' branch buffer, by instance name.
proc clock_branch_roots {clock_port} {
  set roots [list ${clock_port}_registers_buffer]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend roots [$inst getName]
    }
  }
  return $roots
}

# Output nets of the branch roots, by name, for the tree builder.
proc clock_branch_nets {roots} {
  set block [ord::get_db_block]
  set nets {}
  foreach root $roots {
    foreach iterm [[$block findInst $root] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  return $nets
}

# Branch root of every register: the instance, among those named in roots,
# that its clock passes last. Returns a dict from the register's clock pin,
# by its timing name, to the root's name.
proc clock_branches {roots} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set branch ""
    while {$net ne "NULL" && $branch eq ""} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      if {[$driver getName] in $roots} {
        set branch [$driver getName]
        break
      }
      set net "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set net [$iterm getNet]
        }
      }
    }
    if {$branch eq ""} {
      error "the clock of [$inst getName] passes none of the branch roots"
    }
    dict set found [string map {\\ {}} [$inst getName]]/CLK $branch
  }
  return $found
}

# Mean latency of each branch at corner, in ps, from register_latencies.
proc branch_latencies {clock clock_port branches corner} {
  set sums [dict create]
  dict for {pin times} [dict get [register_latencies $clock $clock_port] $corner] {
    set branch [dict get $branches $pin]
    dict lappend sums $branch [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  return [dict map {branch values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# Delays the branches whose mean latency at corner lies more than tolerance
# ps below the latest branch's, with buffers of pad_master in front of the
# root's clock input, about pad_ps each. Parasitics are estimated again
# after each of at most rounds rounds. Roots are instance names.
proc balance_clock_branches {clock clock_port roots corner tolerance pad_master pad_ps rounds} {
  set block    [ord::get_db_block]
  set master   [[ord::get_db] findMaster $pad_master]
  set branches [clock_branches $roots]
  set pads 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means  [branch_latencies $clock $clock_port $branches $corner]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {root mean} $means {
      set count [expr {round(($target - $mean) / $pad_ps)}]
      if {$target - $mean <= $tolerance || $count == 0} continue
      set inst [$block findInst $root]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set input $iterm
        }
      }
      lassign [$inst getLocation] x y
      for {set pad 0} {$pad < $count} {incr pad} {
        set from [$input getNet]
        set to [odb::dbNet_create $block clock_pad_net_$pads]
        $to setSigType CLOCK
        $input disconnect
        $input connect $to
        place_buffer clock_pad_$pads $pad_master $from $to $x $y
        incr pads
        incr added
      }
    }
    puts [format "Clock balance round %d: branches %.1f to %.1f ps at %s, %d pads added" \
            $round [tcl::mathfunc::min {*}[dict values $means]] $target $corner $added]
    if {$added == 0} break
  }
  estimate_parasitics -placement
  set means [branch_latencies $clock $clock_port $branches $corner]
  dict for {root mean} $means {
    puts [format "  %-60s %6.1f ps" $root $mean]
  }
  return $pads
}
