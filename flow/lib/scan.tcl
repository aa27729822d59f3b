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
