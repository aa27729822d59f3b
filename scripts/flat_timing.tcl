# ==============================================================================
# flat_timing.tcl : flat timing of top and tiles, one mode and corner
# ==============================================================================

source flow/lib/checks.tcl
source flow/lib/clock.tcl

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_SESSION_DIR)
set started [clock milliseconds]

file mkdir $out
set result [open $out/result.txt w]

# ------------------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------------------

# A run on estimated or missing top parasitics is for development only. Its
# checks that hold print MET rather than PASS, and the session never passes.
set top_spef      $::env(FLAT_TOP_SPEF)
set top_estimated [expr {[info exists ::env(FLAT_TOP_SPEF_ESTIMATED)] && $::env(FLAT_TOP_SPEF_ESTIMATED) eq "1"}]
if {$top_spef eq ""} {
    set development "no top SPEF was given, so the top's nets carry no parasitics"
} elseif {$top_estimated} {
    set development "the top SPEF is estimated from placement, not extracted"
} else {
    set development ""
}

set failures 0

proc record {args} {
    puts $::result [join $args \t]
    flush $::result
}

proc verdict {held text} {
    if {!$held} {
        set word FAIL
        incr ::failures
    } elseif {$::development ne ""} {
        set word MET
    } else {
        set word PASS
    }
    puts "$word $text"
    record verdict $word $text
}

proc figure {name value} {
    record figure $name $value
}

proc elapsed {step} {
    puts [format "Elapsed %6.1f s after %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $step]
}

proc peak_memory_gb {} {
    set channel [open /proc/self/status]
    set status [read $channel]
    close $channel
    if {![regexp {VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
        error "cannot read the peak memory from /proc/self/status"
    }
    return [expr {$kilobytes / 1048576.0}]
}

proc finish {} {
    set seconds [expr {([clock milliseconds] - $::started) / 1000.0}]
    set memory  [peak_memory_gb]
    figure session_s $seconds
    figure memory_gb $memory
    puts [format "Session %s %s: %.0f s, peak memory %.1f GB" $::mode $::corner $seconds $memory]
    if {$::failures} {
        set word FAIL
        set status 1
    } elseif {$::development ne ""} {
        set word INCOMPLETE
        set status 2
    } else {
        set word PASS
        set status 0
    }
    puts "SESSION $::mode $::corner $word"
    record session $word
    record end
    close $::result
    exit $status
}

# ------------------------------------------------------------------------------
# Limits of the specification, in ps
# ------------------------------------------------------------------------------

# Slack limits are least values, the others greatest values. A run may
# tighten any of them through FLAT_LIMITS, as {name ps} pairs.
set limits [dict create setup_slack 0 hold_slack 0 insertion 595 block_skew 100 tile_skew 80]
set least  {setup_slack hold_slack}
if {[info exists ::env(FLAT_LIMITS)]} {
    foreach {name bound} $::env(FLAT_LIMITS) {
        if {![dict exists $limits $name]} {
            error "FLAT_LIMITS names $name, which is none of [dict keys $limits]"
        }
        set old [dict get $limits $name]
        if {($name in $least && $bound < $old) || ($name ni $least && $bound > $old)} {
            error "FLAT_LIMITS may only tighten $name from $old ps"
        }
        dict set limits $name $bound
    }
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top_module   lcor_top
set tile_module  lcor_tile
set top_netlist  $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef    $::env(FLAT_TILE_SPEF)
set sdc          $::env(FLAT_SDC)
set libraries    $::env(FLAT_LIBRARIES)

puts "Flat timing of $top_module, mode $mode, corner $corner"
if {$development ne ""} {
    puts "DEVELOPMENT RUN: $development. No figure of this run signs anything off."
    record development $development
}

set inputs [list FLAT_TOP_NETLIST $top_netlist FLAT_TILE_NETLIST $tile_netlist \
                  FLAT_TILE_SPEF $tile_spef FLAT_SDC $sdc]
if {$top_spef ne ""} {
    lappend inputs FLAT_TOP_SPEF $top_spef
}
foreach library $libraries {
    lappend inputs FLAT_LIBRARIES $library
}
foreach {name file} $inputs {
    if {$file eq ""} {
        verdict 0 "$name names no file"
    } elseif {![file isfile $file]} {
        verdict 0 "missing input $file ($name)"
    }
}
if {![llength $libraries]} {
    verdict 0 "no library is given for corner $corner"
}
if {$failures} {
    finish
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The kit gives every clock gate a falling arc from CLK to GCLK that holds
# only while ENA or SE is high. With either held at 1 by case analysis,
# OpenSTA takes that arc in place of the unconditional one, which carries
# the rising edge, and the registers behind the gate go unclocked (2,709 of
# a tile's 2,803 flops in shift mode). The sequential libraries are read
# from copies without that condition.
sta::suppress_msg 1212
file mkdir $out/liberty
foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
        set channel [open $library]
        set text [read $channel]
        close $channel
        set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                       $text {\1} text]
        set library $out/liberty/[file tail $library]
        set channel [open $library w]
        puts -nonewline $channel $text
        close $channel
        puts "Clock gate arcs made unconditional in [file tail $library]: $gates"
    }
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes $top_module
elapsed "libraries and netlists"

# tile instances
set tiles [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq $tile_module ? $cell : [continue]}
}]
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set instances [llength [get_cells -hierarchical *]]
puts "$instances instances, [llength $tiles] of them $tile_module"
figure instances $instances
figure tiles [llength $tiles]
if {![llength $tiles]} {
    verdict 0 "$top_module holds no instance of $tile_module"
    finish
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

set_operating_conditions -analysis_type on_chip_variation

# The top's SPEF comes first, and each tile's SPEF then joins the nets that
# cross the tile's edge onto the top's networks. Read once more, the top's
# SPEF would drop those joins, and the nets would be partly annotated. The
# SDCs set every load ahead of their first arrival query, so the parasitics
# are not read again after them.
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach name $tile_names {
    read_spef -path $name $tile_spef
}
puts "Parasitics read: top [expr {$top_spef eq "" ? "none" : [file tail $top_spef]}],\
      [llength $tile_names] tiles from [file tail $tile_spef]"

elapsed "parasitics"

# The constraints are those that sign-off resolved for this mode and corner
# (its effective SDC), so that every port budget counts from sign-off's own
# reference register. The project's SDC, resolved here, takes the mean clock
# arrival over every register of the flat design, the tiles' 44,848 among
# them, where sign-off and the integration notes take the strip's registers:
# at FF its reference was a tile register 46 ps later than sign-off's (run
# top-route-7). A development run, before sign-off, reads the project's SDC.
# write_sdc gives the effective SDC in ns, and the session's commands are
# in ps again after it.
set sdc_units [expr {[info exists ::env(FLAT_SDC_UNITS)] ? $::env(FLAT_SDC_UNITS) : "ps"}]
if {$sdc_units ni {ps ns}} {
    verdict 0 "FLAT_SDC_UNITS is $sdc_units, neither ps nor ns"
    finish
}
set ::clock_tree_built 1
set_cmd_units -time $sdc_units -capacitance fF -resistance kohm
strict_names {
    source $sdc
}
set_cmd_units -time ps -capacitance fF -resistance kohm
set project_sdc constraints/lcor_top_$mode.sdc
set channel [open $project_sdc]
set project_text [read $channel]
close $channel
if {![regexp {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)} $project_text -> expected_period]} {
    verdict 0 "no clock period of clk found in $project_sdc"
    finish
}
set period [get_property [get_clocks clk] period]
if {abs($period - $expected_period) > 0.01} {
    verdict 0 "clock period reads $period ps after [file tail $sdc] in $sdc_units, not $expected_period ps as in $project_sdc"
    finish
}
puts "Constraints: $sdc ($sdc_units)"
record constraints $sdc

elapsed "constraints"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    verdict 0 "report_parasitic_annotation could not be read"
    finish
}
figure unannotated [expr {$unannotated + $partial}]
if {$unannotated + $partial} {
    puts "Drivers without parasitics, first lines:"
    puts [join [lrange [split [string trim $annotation] \n] 0 11] \n]
}
verdict [expr {$unannotated + $partial == 0}] \
    "parasitics: $unannotated drivers unannotated, $partial partially"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# Where a pin lies: the tile instance, an SRAM, a port or the strip.
set memories [dict create]
foreach cell [all_registers -cells] {
    set view [get_property $cell liberty_cell]
    if {$view ne "" && [get_property $view is_memory]} {
        dict set memories [get_full_name $cell] 1
    }
}

proc place_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set first [lindex [split [get_full_name $pin] /] 0]
    if {$first in $::tile_names} {
        return $first
    }
    if {[dict exists $::memories $first]} {
        return sram
    }
    return strip
}

# Prints the worst paths, one for each endpoint, and returns the worst
# slack, or "" where there is no path.
proc print_worst_paths {side count args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack {*}$args] {
        set start [get_property $path_end startpoint]
        set end   [$path_end pin]
        set slack [sta::time_sta_ui [$path_end slack]]
        set route "[place_of $start] -> [place_of $end]"
        if {[string match *sram* $route]} {
            append route " (SRAM typical view, estimate)"
        }
        puts [format "  %8.1f ps  %-44s %s -> %s" $slack $route [get_full_name $start] [get_full_name $end]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "  no path"
    }
    return $worst
}

# tile pins
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin direction] in {input output}} {
            lappend boundary $pin
        }
    }
}

set path_count 10
if {[info exists ::env(FLAT_PATH_COUNT)]} {
    set path_count $::env(FLAT_PATH_COUNT)
}
foreach {side check} {max setup min hold} {
    set worst     [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total     [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violating [sta::endpoint_violation_count $side]
    figure ${check}_wns $worst
    figure ${check}_tns $total
    figure ${check}_violations $violating

    puts [format "%s at %s in %s: WNS %.1f ps, TNS %.1f ps, %d endpoints below 0" \
              [string totitle $check] $corner $mode $worst $total $violating]
    puts "Worst $check paths"
    print_worst_paths $side $path_count
    elapsed "worst $check paths"
    puts "Worst $check paths across the tile boundary"
    set crossing [print_worst_paths $side $path_count -through $boundary]
    if {$crossing ne ""} {
        figure ${check}_crossing_wns $crossing
    }

    elapsed "$check paths across the boundary"

    set bound [dict get $limits ${check}_slack]
    verdict [expr {$worst >= $bound}] [format "%s WNS %.1f ps at %s in %s, limit %s ps" \
                                           $check $worst $corner $mode $bound]
}

# ------------------------------------------------------------------------------
# Clock insertion and skew
# ------------------------------------------------------------------------------

# Latencies count from the cells that the clock port drives, so that the
# outside driver's delay is left out. Each flop's latency is taken midway
# between its early and late arrival, which leaves the derates out of the
# skew, while insertion is judged on the latest late arrival.
set clock [get_clocks clk]
set clock_name [get_full_name $clock]
sta::worst_slack_cmd max

# arrival at the cells behind the port
set port_pin [sta::get_port_pin_error port [get_ports clk]]
set source_early ""
set source_late  ""
foreach vertex [$port_pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set load [[$edges next] to_pin]
        foreach times [dict values [clock_arrivals $clock_name $load]] {
            lassign $times early late
            if {$source_early eq "" || $early < $source_early} {
                set source_early $early
            }
            if {$source_late eq "" || $late < $source_late} {
                set source_late $late
            }
        }
    }
    $edges finish
}
if {$source_early eq ""} {
    verdict 0 "the clock reaches no cell behind port clk"
    finish
}

# flop latencies by tile and strip
set groups     [dict create]
set everything [dict create]
set sram_pins  [dict create]
set unclocked  {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrivals [dict values [clock_arrivals $clock_name $pin]]
    set place [place_of $pin]
    if {![llength $arrivals]} {
        if {$place ne "sram"} {
            lappend unclocked $name
        }
        continue
    }
    lassign [lindex $arrivals 0] early late
    set early [expr {$early - $source_early}]
    set late  [expr {$late - $source_late}]
    if {$place eq "sram"} {
        dict set sram_pins $name [list $early $late]
        continue
    }
    dict set groups $place $name [list $early $late]
    dict set everything $name [list $early $late]
}

elapsed "clock latencies"

verdict [expr {![llength $unclocked]}] "[llength $unclocked] flops get no rising edge of $clock_name"
if {[llength $unclocked]} {
    puts "  first: [join [lrange $unclocked 0 9] {, }]"
}
if {![dict size $everything]} {
    finish
}

proc summary {latencies} {
    set middles {}
    set lates   {}
    dict for {pin times} $latencies {
        lassign $times early late
        lappend middles [expr {($early + $late) / 2.0}]
        lappend lates $late
    }
    set low  [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    return [dict create count [llength $middles] low $low high $high skew [expr {$high - $low}] \
                        mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
                        late [tcl::mathfunc::max {*}$lates]]
}

proc summary_line {label figures} {
    dict with figures {
        return [format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high $skew $late]
    }
}

# figures by group
puts "Clock latency from the clk port at $corner in $mode, ps"
puts [format "  %-20s %6s %8s %8s %8s %8s %8s" group flops min mean max skew "late max"]
set block [summary $everything]
puts [summary_line block $block]
if {[dict exists $groups strip]} {
    puts [summary_line strip [summary [dict get $groups strip]]]
}
set tile_skews {}
foreach name $tile_names {
    if {![dict exists $groups $name]} {
        verdict 0 "tile $name has no clocked flop"
        continue
    }
    set figures [summary [dict get $groups $name]]
    puts [summary_line $name $figures]
    lappend tile_skews [list [dict get $figures skew] $name]
}
if {[dict size $sram_pins]} {
    puts [summary_line "SRAMs (not judged)" [summary $sram_pins]]
}

# worst offenders
set ranked [lsort -real -index 1 [lmap {pin times} $everything {
    list $pin [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}] [lindex $times 1]
}]]
puts "Latest flops"
foreach entry [lrange [lreverse $ranked] 0 4] {
    lassign $entry pin middle late
    puts [format "  %8.1f ps (late %6.1f)  %s" $middle $late $pin]
}
puts "Earliest flops"
foreach entry [lrange $ranked 0 4] {
    lassign $entry pin middle late
    puts [format "  %8.1f ps (late %6.1f)  %s" $middle $late $pin]
}

# limits
figure insertion [dict get $block late]
figure block_skew [dict get $block skew]
if {$corner eq "SS"} {
    set bound [dict get $limits insertion]
    verdict [expr {[dict get $block late] <= $bound}] \
        [format "clock insertion %.1f ps (latest late arrival) at %s in %s, limit %s ps" \
             [dict get $block late] $corner $mode $bound]
}
set bound [dict get $limits block_skew]
verdict [expr {[dict get $block skew] <= $bound}] \
    [format "block skew %.1f ps at %s in %s, limit %s ps" [dict get $block skew] $corner $mode $bound]

if {[llength $tile_skews]} {
    set bound [dict get $limits tile_skew]
    lassign [lindex [lsort -real -decreasing -index 0 $tile_skews] 0] worst worst_tile
    figure tile_skew $worst
    set over [lmap entry $tile_skews {expr {[lindex $entry 0] > $bound ? [lindex $entry 1] : [continue]}}]
    verdict [expr {![llength $over]}] \
        [format "tile skew at most %.1f ps (%s) at %s in %s, limit %s ps%s" $worst $worst_tile $corner $mode \
             $bound [expr {[llength $over] ? ", over in [join $over {, }]" : ""}]]
}

finish
