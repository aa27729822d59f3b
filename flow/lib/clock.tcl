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

# Moves every clock gate to its twin of the threshold flavour, such as SL.
proc clock_gates_to_flavour {flavour} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+)_ASAP7_75t_[A-Z]+$} $name -> base]} continue
    set twin [$db findMaster ${base}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "clock gate $name has no twin of flavour $flavour"
    }
    $inst swapMaster $twin
    incr count
  }
  puts "Clock gates: $count moved to flavour $flavour"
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

# Centre of a list of instance terminals' instances, in dbu.
proc terminals_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [instance_centre [$iterm getInst]] x_inst y_inst
    incr x $x_inst
    incr y $y_inst
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Splits the net of clock_port into the tree's top level. A root buffer of
# root_master at the port drives the clock gates that lie within near_um of
# it, a buffer of branch_master at the centre of the other gates, and a
# branch buffer of branch_master at the centre of the registers that the
# port drove, which then hang on the branch buffer. The gates and the
# branch buffer are the roots of the branches that the tree builder builds.
proc build_clock_root {clock_port root_master branch_master near_um} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port  [$block findBTerm $clock_port]
  set net   [$port getNet]
  set box   [$port getBBox]
  set core  [$block getCoreArea]
  set root_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]]

  set near {}
  set far {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      if {[manhattan $root_point [instance_centre $inst]] <= $near_um * $dbu} {
        lappend near $iterm
      } else {
        lappend far $iterm
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend registers $iterm
    } else {
      error "clock port $clock_port drives [$inst getName] ($master), neither a gate nor a register"
    }
  }
  foreach iterm [concat $near $far $registers] {
    $iterm disconnect
  }

  set root_net [odb::dbNet_create $block ${clock_port}_root]
  $root_net setSigType CLOCK
  place_buffer ${clock_port}_root_buffer $root_master $net $root_net {*}$root_point
  foreach iterm $near {
    $iterm connect $root_net
  }

  if {[llength $far]} {
    set far_net [odb::dbNet_create $block ${clock_port}_far_gates]
    $far_net setSigType CLOCK
    place_buffer ${clock_port}_far_gates_buffer $branch_master $root_net $far_net {*}[terminals_centre $far]
    foreach iterm $far {
      $iterm connect $far_net
    }
  }

  set branch_net [odb::dbNet_create $block ${clock_port}_registers]
  $branch_net setSigType CLOCK
  place_buffer ${clock_port}_registers_buffer $branch_master $root_net $branch_net \
    {*}[terminals_centre $registers]
  foreach iterm $registers {
    $iterm connect $branch_net
  }

  puts "Clock root: [llength $near] clock gates near the port, [llength $far] far, a branch of [llength $registers] registers"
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

# Mean and highest latency of each branch at corner, in ps, from
# register_latencies, as a dict from branch root to {mean highest}.
proc branch_latencies {clock clock_port branches corner} {
  set values [dict create]
  dict for {pin times} [dict get [register_latencies $clock $clock_port] $corner] {
    set branch [dict get $branches $pin]
    dict lappend values $branch [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  return [dict map {branch latencies} $values {
    list [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
         [tcl::mathfunc::max {*}$latencies]
  }]
}

# Delays the branches whose mean latency at corner lies more than tolerance
# ps below that of the latest branch, with buffers of pad_master in front of
# the root's clock input. A branch is delayed by whole pads for as long as
# its mean stays below the latest branch's mean and its highest latency
# below the highest of all, so that the insertion does not grow. A pad is
# first taken as pad_ps, and then as what the branch's earlier pads gave.
# Parasitics are estimated again after each of at most rounds rounds. Roots
# are instance names.
proc balance_clock_branches {clock clock_port roots corner tolerance pad_master pad_ps rounds} {
  set block    [ord::get_db_block]
  set branches [clock_branches $roots]
  estimate_parasitics -placement
  set start   [branch_latencies $clock $clock_port $branches $corner]
  set target  [tcl::mathfunc::max {*}[lmap entry [dict values $start] {lindex $entry 0}]]
  set highest [tcl::mathfunc::max {*}[lmap entry [dict values $start] {lindex $entry 1}]]
  set latest  $start
  set added   [dict map {root entry} $start {expr 0}]
  set pads    0
  for {set round 1} {$round <= $rounds} {incr round} {
    set count_round 0
    dict for {root entry} $latest {
      lassign $entry mean high
      if {$target - $mean <= $tolerance} continue
      set step $pad_ps
      if {[dict get $added $root] > 0} {
        set step [expr {($mean - [lindex [dict get $start $root] 0]) / [dict get $added $root]}]
      }
      set room  [expr {min($target - $mean, $highest - $high)}]
      set count [expr {int(floor($room / $step))}]
      if {$count <= 0} continue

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
      }
      dict incr added $root $count
      incr count_round $count
    }
    estimate_parasitics -placement
    set latest [branch_latencies $clock $clock_port $branches $corner]
    set means  [lmap entry [dict values $latest] {lindex $entry 0}]
    puts [format "Clock balance round %d: %d pads, branch means %.1f to %.1f ps at %s, target %.1f ps" \
            $round $count_round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
            $corner $target]
    if {$count_round == 0} break
  }
  dict for {root entry} $latest {
    puts [format "  %-60s mean %6.1f ps, highest %6.1f ps, %d pads" $root {*}$entry [dict get $added $root]]
  }
  return $pads
}
