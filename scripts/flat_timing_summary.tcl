# ==============================================================================
# flat_timing_summary.tcl : verdict of the flat timing sessions
# ==============================================================================

set out [lindex $argv 0]

# Every mode at both corners of the specification must have run.
set modes   {func shift}
set corners {SS FF}
set columns {setup_wns setup_tns hold_wns hold_tns setup_crossing_wns hold_crossing_wns
             insertion block_skew tile_skew unannotated session_s memory_gb}
set headings {"setup WNS" "setup TNS" "hold WNS" "hold TNS" "setup across" "hold across"
              "insertion" "block skew" "tile skew" "unannotated" "time s" "memory GB"}

set failures    {}
set development {}
set rows        {}

foreach mode $modes {
    foreach corner $corners {
        set session "$mode $corner"
        set folder  $out/$mode/$corner
        if {![file isfile $folder/result.txt] || ![file isfile $folder/status]} {
            lappend failures "session $session did not run"
            continue
        }

        set channel [open $folder/result.txt]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set channel [open $folder/status]
        set status [string trim [read $channel]]
        close $channel

        set figures [dict create]
        set ended 0
        set word ""
        foreach line $lines {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                figure      { dict set figures [lindex $fields 1] [lindex $fields 2] }
                verdict     { if {[lindex $fields 1] eq "FAIL"} { lappend failures "$session: [lindex $fields 2]" } }
                development { dict set development [lindex $fields 1] 1 }
                session     { set word [lindex $fields 1] }
                constraints { }
                end         { set ended 1 }
                default     { lappend failures "$session: unread result line '$line'" }
            }
        }
        if {!$ended} {
            lappend failures "session $session stopped before its end, see $folder/flat_timing.log"
        }
        set expected [dict get {PASS 0 FAIL 1 INCOMPLETE 2} [expr {$word eq "" ? "FAIL" : $word}]]
        if {$ended && $status != $expected} {
            lappend failures "session $session ended $word with exit status $status"
        }
        lappend rows [list $session $figures]
    }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

puts "Flat timing of lcor_top and its tiles, ps"
puts [format "%-12s %s" session [join [lmap heading $headings {format %13s $heading}] ""]]
foreach row $rows {
    lassign $row session figures
    set cells {}
    foreach column $columns {
        if {![dict exists $figures $column]} {
            lappend cells [format %13s --]
        } elseif {$column eq "unannotated"} {
            lappend cells [format %13d [dict get $figures $column]]
        } else {
            lappend cells [format %13.1f [dict get $figures $column]]
        }
    }
    puts [format "%-12s %s" $session [join $cells ""]]
}

foreach failure $failures {
    puts "FAIL $failure"
}
foreach reason [dict keys $development] {
    puts "DEVELOPMENT RUN: $reason"
}
if {[llength $failures]} {
    puts "FLAT TIMING FAIL: [llength $failures] faults"
    exit 1
}
if {[dict size $development]} {
    puts "FLAT TIMING INCOMPLETE: a development run signs nothing off"
    exit 2
}
puts "FLAT TIMING PASS"
