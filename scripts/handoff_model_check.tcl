# ==============================================================================
# handoff_model_check.tcl : port timing of a level, flat or by its model
# ==============================================================================

set side      $::env(HANDOFF_SIDE)
set design    $::env(HANDOFF_DESIGN)
set libraries $::env(HANDOFF_LIBRARIES)
set netlist   $::env(HANDOFF_NETLIST)
set out       $::env(HANDOFF_OUT)
set period    941

foreach library $libraries {
    read_liberty $library
}

# The model is a pair, read as the SoC's timer reads it: the late model
# for the latest paths and setup, the early model for the earliest paths
# and hold.
if {$side eq "model"} {
    read_liberty -max $::env(HANDOFF_MODEL_LATE)
    read_liberty -min $::env(HANDOFF_MODEL_EARLY)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The model is timed as the one cell of a wrapper with the level's ports,
# which are taken from the level's own netlist.
proc module_ports {netlist module} {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    set start [string first "module $module (" $text]
    if {$start < 0} {
        error "no module $module in $netlist"
    }
    set body [string range $text $start [string first endmodule $text $start]]
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $body]
    if {![llength $declarations]} {
        error "no port declarations of $module in $netlist"
    }
    return $declarations
}

if {$side eq "model"} {
    set wrapper [file rootname $out]_wrapper.v
    set channel [open $wrapper w]
    set names {}
    set lines {}
    set connections {}
    foreach {line direction range name} [module_ports $netlist $design] {
        lappend names $name
        lappend lines "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    puts $channel "module ${design}_model ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  $design u_model ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_model
} else {
    foreach file $netlist {
        read_verilog $file
    }
    link_design $design
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# As in flat timing, the level's SPEF comes first and each block's then
# joins the nets that cross the block's edge.
if {$side eq "flat"} {
    read_spef $::env(HANDOFF_SPEF)
    if {[info exists ::env(HANDOFF_BLOCK)] && $::env(HANDOFF_BLOCK) ne ""} {
        set blocks [get_cells -filter "ref_name == $::env(HANDOFF_BLOCK)" *]
        foreach block $blocks {
            read_spef -path [get_full_name $block] $::env(HANDOFF_BLOCK_SPEF)
        }
        puts "[llength $blocks] $::env(HANDOFF_BLOCK) instances annotated"
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "report_parasitic_annotation could not be read"
    }
    if {$unannotated + $partial} {
        error "$unannotated drivers without parasitics and $partial partly annotated"
    }
}

# ------------------------------------------------------------------------------
# Context
# ------------------------------------------------------------------------------

# Every port counts from the clock edge at the clk pin, with no budget and
# no uncertainty, so that a port's slack gives the model's own figure. The
# drive and load are those of the sign-off constraints. The model's clock
# pin carries the block's insertion delay, which the timer adds only to a
# propagated clock.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] eq "clk" ? [continue] : $port}}]
set_input_delay  0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# As in the top's constraints, its rst_n has no hold check: a hold miss at
# the reset synchronizer's first stage delays the reset by one cycle at
# most, which the second stage absorbs. The views are written with that
# exception. The tile's rst_n comes from that synchronizer and is timed
# like its other inputs, hold included.
set reset [get_ports -quiet rst_n]
if {$design eq "lcor_top" && [llength $reset]} {
    set_false_path -hold -from $reset
}
set_operating_conditions -analysis_type on_chip_variation

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

# From a port's worst slack, with its delay at 0: an input's setup and hold
# need at the pin, and an output's latest and earliest arrival.
proc slack_of {port side} {
    set value [get_property $port slack_$side]
    if {$value eq "" || [string match -nocase *inf* $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# An SRAM at either end of the worst path makes the figure an estimate.
proc through_sram {port side} {
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option $port -path_delay $side -group_path_count 1]
    foreach path_end $ends {
        foreach pin [list [get_property $path_end startpoint] [$path_end pin]] {
            set cell [$pin instance]
            if {$cell ne "NULL" && [get_property $cell ref_name] eq "fakeram7_128x64"} {
                return 1
            }
        }
    }
    return 0
}

# The figures are taken twice: with no derate, which is how the model is
# written, and with the sign-off derates on both sides, as the SoC will
# time the model. The second run derates the model's clock tree and output
# arcs but none of its setup and hold arcs.
proc port_figures {ports} {
    sta::worst_slack_cmd max
    set figures [dict create]
    foreach port $ports {
        set direction [get_property $port direction]
        set late  [slack_of $port max]
        set early [slack_of $port min]
        if {$late ne ""} {
            set late [expr {$::period - $late}]
        }
        if {$early ne ""} {
            set early [expr {$direction eq "input" ? -$early : $early}]
        }
        dict set figures [get_full_name $port] [list $direction $late $early]
    }
    return $figures
}

set ports [concat $data_inputs [all_outputs]]
set plain [port_figures $ports]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
set sram [get_lib_cells -quiet */fakeram7_128x64]
if {[llength $sram]} {
    set_timing_derate -cell_delay -early 0.90 $sram
    set_timing_derate -cell_delay -late  1.10 $sram
}
set derated [port_figures $ports]

set channel [open $out w]
puts $channel [join {port direction late early late_derated early_derated sram} \t]
foreach port $ports {
    set name [get_full_name $port]
    lassign [dict get $plain $name] direction late early
    lassign [dict get $derated $name] direction late_derated early_derated
    set sram 0
    if {$side eq "flat" && $late ne ""} {
        set sram [expr {[through_sram $port max] || [through_sram $port min]}]
    }
    puts $channel [join [list $name $direction $late $early $late_derated $early_derated $sram] \t]
}
close $channel
puts "$side timing of $design: [llength $ports] ports written to [file tail $out]"
