# =============================================================================
# scan.tcl : scan flip-flop swap by database edit
# =============================================================================

# Name of the scan twin of a master under the rules in twins, or "" where no
# rule matches.
proc scan_twin {twins master_name} {
  foreach {pattern substitution} $twins {
    if {[regexp $pattern $master_name]} {
      return [regsub $pattern $master_name $substitution]
    }
  }
  return ""
}

# Each rule in twins is a regular expression on a flop's master name and the
# substitution that names its scan twin. Every instance of a matching master
# is rebuilt on the twin under its own name and in its own group, with its
# connections kept and the twin's scan enable pin on the net of enable_port.
# The scan inputs stay open until the chains are stitched.
proc swap_flops_to_scan {twins enable_port enable_pin} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $enable_port drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name   [scan_twin $twins $master_name]
    if {$twin_name eq ""} continue

    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name of $master_name is not in the libraries"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm $enable_pin] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops moved to their scan twins"
  return $swapped
}

# Every edge-triggered register is an instance of a master that matches
# scan_pattern.
proc check_scan_flops {scan_pattern} {
  set plain {}
  foreach cell [all_registers -edge_triggered -cells] {
    set master [get_property [get_property $cell liberty_cell] name]
    if {![regexp $scan_pattern $master]} {
      lappend plain "[get_full_name $cell] ($master)"
    }
  }
  if {[llength $plain]} {
    error "[llength $plain] flops have no scan twin, first [lrange $plain 0 9]"
  }
}

# Full names of the scan input pins that no net reaches yet.
proc open_scan_inputs {scan_pattern input_pin} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $scan_pattern [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm $input_pin] getNet] eq "NULL"} {
      lappend open "[string map {\\ {}} [$inst getName]]/$input_pin"
    }
  }
  return $open
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Orders the flops in vertical strips of strip_width dbu, from the strip
# farthest from x_near to the nearest. Strips run up and down in turn, and
# their number is even, so that the order starts and ends at the bottom.
proc order_in_strips {flops x_near strip_width} {
  set xs [lmap flop $flops {lindex [instance_centre $flop] 0}]
  set x_low  [tcl::mathfunc::min {*}$xs]
  set x_high [tcl::mathfunc::max {*}$xs]
  set near_high [expr {abs($x_high - $x_near) < abs($x_low - $x_near)}]
  set strips [expr {2 * max(1, int(ceil(($x_high - $x_low + 1) / double(2 * $strip_width))))}]
  set width  [expr {($x_high - $x_low + 1) / double($strips)}]

  set members [dict create]
  foreach flop $flops {
    lassign [instance_centre $flop] x y
    set strip [expr {min($strips - 1, int(($x - $x_low) / $width))}]
    set distance_rank [expr {$near_high ? $strip : $strips - 1 - $strip}]
    dict lappend members $distance_rank [list $y $x [$flop getName] $flop]
  }

  set order {}
  for {set rank 0} {$rank < $strips} {incr rank} {
    if {![dict exists $members $rank]} continue
    set direction [expr {$rank % 2 ? "-decreasing" : "-increasing"}]
    set sorted [lsort -index 2 [dict get $members $rank]]
    set sorted [lsort -real -index 1 $sorted]
    foreach entry [lsort -real -index 0 $direction $sorted] {
      lappend order [lindex $entry 3]
    }
  }
  return $order
}

# Stitches the scan flops, whose masters match scan_pattern, into the chains
# between the port pairs in chains ({scan_in scan_out} each), by location.
# The flops are split by x into as many groups as chains, west to east, and
# each group is ordered in strips (order_in_strips) towards the ports. Each
# chain starts at a buffer after its input port and ends at a buffer before
# its output port, which replaces any tie cell there. The flops' SI takes
# the previous flop's QN, so with SDFH every stage inverts.
proc stitch_scan_chains {scan_pattern chains strip_width buffer_master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_width * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $scan_pattern [[$inst getMaster] getName]]} {
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] is stitched already"
      }
      lappend flops [list [lindex [instance_centre $inst] 0] [$inst getName] $inst]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]
  set count [llength $flops]
  set chain_count [llength $chains]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] in_name out_name
    set in_port  [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan port $in_name or $out_name is missing"
    }
    set in_box  [$in_port getBBox]
    set out_box [$out_port getBBox]
    set y_row   [[$block getCoreArea] yMin]
    set in_base  [string map {[ _ ] {}} $in_name]
    set out_base [string map {[ _ ] {}} $out_name]
    set x_near [expr {([$in_box xMin] + [$out_box xMax]) / 2}]

    set first [expr {$chain * $count / $chain_count}]
    set last  [expr {($chain + 1) * $count / $chain_count - 1}]
    set order [order_in_strips [lrange $flops $first $last] $x_near $strip]

    # input buffer
    set in_net [$in_port getNet]
    if {[llength [$in_net getITerms]]} {
      error "scan input $in_name drives logic already"
    }
    set tail [odb::dbNet_create $block "${in_base}_buffered"]
    place_buffer "${in_base}_buffer" $buffer_master $in_net $tail [$in_box xMin] $y_row

    # flops
    set point [list [$in_box xMin] [$in_box yMin]]
    set wire 0
    foreach flop $order {
      set wire  [expr {$wire + [manhattan $point [instance_centre $flop]]}]
      set point [instance_centre $flop]
      [$flop findITerm SI] connect $tail
      set output [$flop findITerm QN]
      set tail [$output getNet]
      if {$tail eq "NULL"} {
        set tail [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $tail
      }
    }

    # output buffer
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^TIE} [[$driver getMaster] getName]]} {
        error "scan output $out_name is driven by [$driver getName]"
      }
      odb::dbInst_destroy $driver
    }
    place_buffer "${out_base}_buffer" $buffer_master $tail $out_net [$out_box xMin] $y_row
    set wire [expr {$wire + [manhattan $point [list [$out_box xMin] [$out_box yMin]]]}]

    lappend lengths [llength $order]
    puts [format "Scan chain %s to %s: %d flops, %.0f um between them" \
            $in_name $out_name [llength $order] [expr {$wire / double($dbu)}]]
  }
  return $lengths
}
