# ==============================================================================
# handoff_sdc_check.tcl : a hand-off SDC read alone by the timer
# ==============================================================================

set sdc       $::env(HANDOFF_SDC)
set design    $::env(HANDOFF_DESIGN)
set netlists  $::env(HANDOFF_NETLISTS)
set libraries $::env(HANDOFF_LIBRARIES)

set problems {}

# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

# The file must stand alone: no script sourced, no installed path and no
# procedure other than the timer's own. A Tcl variable left in it stops
# read_sdc below. Pin names of the netlist hold a dollar sign in braces.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach {pattern what} {
    {(?n)^\s*source\M}   "sources a file"
    {/opt/}              "names an installed path"
    {at_mean_arrival}    "calls at_mean_arrival"
    {mean_clock_arrival} "calls mean_clock_arrival"
} {
    if {[regexp $pattern $text]} {
        lappend problems "[file tail $sdc] $what"
    }
}
foreach {command least} {create_clock 1 set_input_delay 1 set_output_delay 1} {
    set count [regexp -all -line "^$command\\M" $text]
    if {$count < $least} {
        lappend problems "[file tail $sdc] has $count $command commands"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $design

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning and error that the timer prints while it reads the file is
# caught, whether it comes from the Tcl commands or from the timer itself.
sta::redirect_string_begin
set failed [catch {read_sdc -echo $sdc} message]
set output [sta::redirect_string_end]
if {$failed} {
    lappend problems "read_sdc stopped: $message"
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error|not found).*$} $output]
foreach line [lrange $warnings 0 19] {
    lappend problems "timer: [string trim $line]"
}

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    lappend problems "no clock after reading [file tail $sdc]"
}

puts [format "%s on %s: %d lines, %d clocks, %d warnings" \
          [file tail $sdc] $design [llength [split $text \n]] $clocks [llength $warnings]]
if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "FAIL [file tail $sdc]"
    exit 1
}
puts "PASS [file tail $sdc]"
