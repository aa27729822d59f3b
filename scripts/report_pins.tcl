# ==============================================================================
# report_pins.tcl : pins, layers and port clocks of the routed top
# ==============================================================================

# ------------------------------------------------------------------------------
# Design at both corners
# ------------------------------------------------------------------------------

set kit_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_views [expr {[info exists ::env(PIN_REPORT_TILE_VIEWS)] ? $::env(PIN_REPORT_TILE_VIEWS) : "build/lcor_tile/views"}]

define_corners slow fast
foreach {corner kit_corner tile_corner} {slow SS slow fast FF fast} {
    foreach library [glob $kit_libraries/asap7sc7p5t_*_${kit_corner}_*.lib*] {
        read_liberty -corner $corner $library
    }
    read_liberty -corner $corner $kit_libraries/fakeram7_128x64.lib
    read_liberty -corner $corner $tile_views/lcor_tile_${tile_corner}.lib
}
read_db $::env(PIN_REPORT_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc table_rule {widths} {
    set words {}
    foreach width $widths {
        lappend words [string repeat = $width]
    }
    puts [join $words "  "]
}

proc table_row {widths values} {
    set words {}
    foreach width $widths value $values {
        lappend words [format "%-${width}s" $value]
    }
    puts [string trimright [join $words "  "]]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
puts "Outline"
puts ""
set widths {6 20 20}
table_rule $widths
table_row $widths {Area "Lower left (um)" "Upper right (um)"}
table_rule $widths
table_row $widths [list die "[um [$die xMin]], [um [$die yMin]]" "[um [$die xMax]], [um [$die yMax]]"]
table_row $widths [list core "[um [$core xMin]], [um [$core yMin]]" "[um [$core xMax]], [um [$core yMax]]"]
table_rule $widths
puts ""

# ------------------------------------------------------------------------------
# Pins by interface
# ------------------------------------------------------------------------------

proc interface_of {name} {
    if {[regexp {^lane_data\[(\d+)\]$} $name -> bit]} {
        return "lane [expr {$bit / 32}]"
    }
    if {[regexp {^lane_(valid|ready)\[(\d+)\]$} $name -> kind lane]} {
        return "lane $lane"
    }
    if {[regexp {^res_} $name]} {
        return "result stream"
    }
    if {[regexp {^scan_(in|out)\[} $name -> direction]} {
        return "scan_$direction"
    }
    return $name
}

proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

# pin centres, one entry per port: {interface edge layer x y name}
set pins {}
set shapes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "report_pins.tcl: port $name has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [list [interface_of $name] [edge_of $box] [[$box getTechLayer] getName] $x $y $name]
    dict incr shapes "[um [$box getDX]] x [um [$box getDY]]"
}

# South pins run west to east, east pins south to north.
set groups [dict create]
foreach pin [lsort -integer -index 4 [lsort -integer -index 3 $pins]] {
    dict lappend groups [lindex $pin 0] $pin
}
set ordered {}
dict for {interface members} $groups {
    set first [lindex $members 0]
    set along [expr {[lindex $first 1] eq "south" ? [lindex $first 3] : [lindex $first 4] + 1e9}]
    lappend ordered [list $along $interface]
}

puts "Pins by interface, pin centres in um"
puts ""
set widths {13 5 5 4 32 32}
table_rule $widths
table_row $widths {Interface Edge Layer Pins "First pin" "Last pin"}
table_rule $widths
foreach entry [lsort -real -index 0 $ordered] {
    set members [dict get $groups [lindex $entry 1]]
    set edges  [lsort -unique [lmap member $members {lindex $member 1}]]
    set layers [lsort -unique [lmap member $members {lindex $member 2}]]
    set ends {}
    foreach member [list [lindex $members 0] [lindex $members end]] {
        lassign $member interface edge layer x y name
        lappend ends "$name ([um $x], [um $y])"
    }
    table_row $widths [list [lindex $entry 1] [join $edges /] [join $layers /] [llength $members] {*}$ends]
}
table_rule $widths
puts ""
dict for {shape count} $shapes {
    puts "Pin shape $shape um: $count pins"
}
puts ""

# ------------------------------------------------------------------------------
# Signal wiring by layer
# ------------------------------------------------------------------------------

# Wire length is summed between the points of each routed path, so vias count
# nothing and a path's extension past its last point is left out.
set length [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr length $layer $step
            }
            set previous $point
        }
    }
}

# supply straps and rails by layer, without the small patches that the grid
# adds around its vias
set supply [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
            dict set supply [[$sbox getTechLayer] getName] [$net getName] 1
        }
    }
}

puts "Layers, signal wire length in mm"
puts ""
set widths {5 11 12}
table_rule $widths
table_row $widths {Layer "Signal (mm)" Supply}
table_rule $widths
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set signal [expr {[dict exists $length $name] ? [format %.1f [expr {[dict get $length $name] / double($dbu) / 1000}]] : "--"}]
    set nets [expr {[dict exists $supply $name] ? [join [lsort [dict keys [dict get $supply $name]]] ", "] : "--"}]
    if {$signal eq "--" && $nets eq "--"} continue
    table_row $widths [list $name $signal $nets]
}
table_rule $widths
puts ""

# ------------------------------------------------------------------------------
# Top supply straps
# ------------------------------------------------------------------------------

set top_layer [lindex [lsort -dictionary [dict keys $supply]] end]
puts "Straps on $top_layer, centres in um"
puts ""
set widths {4 6 5 10 10 10}
table_rule $widths
table_row $widths {Net Straps Width First Last Pitch}
table_rule $widths
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set centres {}
    set width 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $top_layer} continue
            lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set width [expr {[$sbox xMax] - [$sbox xMin]}]
        }
    }
    set centres [lsort -integer -unique $centres]
    if {![llength $centres]} continue
    set pitch "--"
    if {[llength $centres] > 1} {
        set pitch [um [expr {[lindex $centres 1] - [lindex $centres 0]}]]
    }
    table_row $widths [list [$net getName] [llength $centres] [um $width] [um [lindex $centres 0]] [um [lindex $centres end]] $pitch]
}
table_rule $widths
puts ""

# ------------------------------------------------------------------------------
# Clock at the port registers
# ------------------------------------------------------------------------------

# The sign-off's parasitics and the functional SDC, whose port budgets count
# from the register nearest the mean clock arrival. A latency is taken midway
# between the early and late arrival, as the sign-off takes it, and clock
# gates behind the lane inputs are left out.
# sign-off extraction at each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PIN_REPORT_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_sdc constraints/lcor_top_func.sdc

proc clock_latency {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk]} {
        error "report_pins.tcl: no clock reaches [get_full_name $pin]"
    }
    set latency {}
    foreach corner {slow fast} {
        lappend latency [sta::time_sta_ui [dict get $found clk $corner]]
    }
    return $latency
}

proc port_registers {ports direction} {
    set registers {}
    if {$direction eq "input"} {
        set paths [find_timing_paths -from [get_ports $ports] -group_path_count 100000 \
                       -endpoint_path_count 1 -unique_paths_to_endpoint]
        set side endpoint
    } else {
        set paths [find_timing_paths -to [get_ports $ports] -group_path_count 100000 -endpoint_path_count 1]
        set side startpoint
    }
    foreach path $paths {
        set inst [[get_property $path $side] instance]
        if {$inst eq "NULL"} continue
        set cell [[$inst cell] name]
        if {[string match ICG* $cell] || $cell eq "lcor_tile"} continue
        dict set registers [get_full_name $inst] [$inst find_pin CLK]
    }
    return $registers
}

set mean [dict get [lindex [::clock_arrival::measure clk] 2]]
set reference [lindex [array names ::clock_arrival::chosen] 0]
puts "Clock latency from clk at the port registers in func mode"
puts ""
set widths {33 5 15 15}
table_rule $widths
table_row $widths {"Port registers" Count "SS (ps)" "FF (ps)"}
table_rule $widths
table_row $widths [list "mean of the strip's registers" -- \
    [format %.1f [sta::time_sta_ui [dict get $mean slow]]] [format %.1f [sta::time_sta_ui [dict get $mean fast]]]]
foreach {label ports direction} {
    "lane_valid, lane_data"            {lane_valid[*] lane_data[*]}         input
    "lane_ready"                       {lane_ready[*]}                      output
    "res_tvalid, res_tdata, res_tlast" {res_tvalid res_tdata[*] res_tlast}  output
    "res_tready"                       {res_tready}                         input
    "scan_in"                          {scan_in[*]}                         input
} {
    set registers [port_registers $ports $direction]
    if {![dict size $registers]} {
        error "report_pins.tcl: no register behind $ports"
    }
    set slow {}
    set fast {}
    dict for {name pin} $registers {
        lassign [clock_latency $pin] slow_latency fast_latency
        lappend slow $slow_latency
        lappend fast $fast_latency
    }
    set ranges {}
    foreach values [list $slow $fast] {
        set values [lsort -real $values]
        lappend ranges [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
    }
    table_row $widths [list $label [dict size $registers] {*}$ranges]
}
table_rule $widths
puts ""
puts "Reference register of the port budgets: [lindex [split $reference ,] 1]"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so its tree is timed here
# alone, from an edge at the pin. Inside a tile it is buffered further.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
puts ""
foreach corner {slow fast} {
    set latest 0.0
    set latest_pin ""
    foreach path [find_timing_paths -from [get_ports scan_en] -corner $corner -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name [get_property $path endpoint]]
        }
    }
    if {$latest_pin eq ""} {
        error "report_pins.tcl: scan_en reaches no timed pin"
    }
    puts [format "Latest arrival from scan_en at the %s corner: %.1f ps at %s" $corner $latest $latest_pin]
}
