# ==============================================================================
# eco_flavour.tcl : clock windows of the routed top, mended by Vt flavour alone
# ==============================================================================
# The hold ECO stage sizes the strip's branch buffer and routes its two nets
# again. The input net of that buffer is also the trunk's net to the H-tree
# (clk_trunk_2), so its new route moves the tiles' clock as well, which the
# sizing cannot foresee (run top-route-11: the net's wire load fell from
# 19.7 to 7.6 fF, the tile pins came earlier, and the strip lay 46.2 ps
# after its reference at SS against 40 ps, where the sizing foresaw 30.4
# ps). A buffer's size changes its pins and so its nets' routes, but its Vt
# flavour does not: a BUFx12f_ASAP7_75t_SL and a BUFx12f_ASAP7_75t_L differ
# only in their implant layers. This stage therefore moves the H-tree's
# buffers between the SLVT and LVT flavours of their size, on the
# extraction of the hold ECO's result, to bring every window of the
# specification's sections 7 and 7.1 that make lcor_top-clock checks
# within its limit. No net is routed again, so the extraction stays that of
# the result and the figures that the search reads are those of the
# database it writes.
#
# The search is that of eco_clock.tcl: one buffer at a time, the move that
# lowers the worst share of a limit most (the sum of the shares breaks
# ties), until no move gains 0.002. The strip's own buffers are not moved,
# so its latencies are read once. A move may make the tiles' clock later,
# but never the latest tile pin at SS later than the tile insertion limit
# of clock_windows.tcl. The stage runs in sessions named by
# ECO_FLAVOUR_STEP:
#   extract  the extraction of 5_eco_hold.odb, in a session that writes no
#            database, as in the hold ECO stage
#   swap     the search, the figures before and after it, and
#            5_eco_flavour.odb with its SDC
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_FLAVOUR_STEP)
set spef $::env(OBJECTS_DIR)/5_eco_flavour_before.spef

if {$step eq "extract"} {
    load_design 5_eco_hold.odb 5_eco_hold.sdc
    source flow/lcor_top/setup.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    exit
}
if {$step ne "swap"} {
    error "eco_flavour.tcl: ECO_FLAVOUR_STEP is '$step', not extract or swap"
}

load_design 5_eco_hold.odb 5_eco_hold.sdc
source flow/lcor_top/setup.tcl
source flow/lcor_top/eco_lib.tcl
source flow/lcor_top/eco_clock.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
if {[routed_nets] == 0} {
    error "eco_flavour.tcl: 5_eco_hold.odb is not routed"
}
if {![file exists $spef]} {
    error "eco_flavour.tcl: no extraction of 5_eco_hold.odb ($spef)"
}
source flow/lcor_top/layer_rc.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_violations flavour_before

# The other flavour of a buffer's master, or "" where the platform has none.
set flavours {_ASAP7_75t_SL _ASAP7_75t_L}
proc other_flavour {inst} {
    global flavours
    set master [[$inst getMaster] getName]
    foreach {from to} [list {*}$flavours {*}[lreverse $flavours]] {
        if {[string match *$from $master]} {
            set other [string range $master 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $other] ne "NULL"} {
                return $other
            }
        }
    }
    return ""
}

# Latest tile pin allowed at SS (clock_windows.tcl)
set insertion ""
foreach entry $clock_windows::limits {
    lassign $entry corner figure bound
    if {$corner eq "slow" && $figure eq "tile_insertion"} {
        set insertion $bound
    }
}
if {$insertion eq ""} {
    error "eco_flavour.tcl: clock_windows.tcl gives no tile insertion limit"
}

set buffers [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clk_tile(_\d){1,4}_buffer$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $buffers] != 30} {
    error "eco_flavour.tcl: [llength $buffers] H-tree buffers, not 30"
}
set midpoints [eco_clock_midpoints]
lassign [eco_clock::boundary_flops] launching capturing
set summary [eco_clock::strip_summary $launching $capturing]
set no_shift {slow 0.0 fast 0.0}
set start [eco_clock::figures [top::block_clock_latencies lcor_tile] $summary $no_shift $midpoints]
set best [eco_clock::score $start]
puts [format "ECO flavour: start, score %.3f, latest tile pin %.1f ps at SS: %s" \
          $best [dict get $start slow,tile_latest] [eco_clock::describe $start]]
set moves 0
while {$moves < 30} {
    set move ""
    foreach name $buffers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set other [other_flavour $inst]
        if {$other eq ""} continue
        replace_cell $name $other
        set figures [eco_clock::figures [top::block_clock_latencies lcor_tile] $summary $no_shift $midpoints]
        set value [eco_clock::score $figures]
        if {[dict get $figures slow,tile_latest] <= $insertion && $value < $best - 0.002} {
            set best $value
            set move [list $name $other $figures]
        }
        replace_cell $name $master
    }
    if {$move eq ""} break
    lassign $move name other figures
    replace_cell $name $other
    incr moves
    puts [format "ECO flavour: %s to %s, score %.3f: %s" $name $other $best [eco_clock::describe $figures]]
}
puts "ECO flavour: $moves moves"

# Every figure read again in full, the strip's too, and each window against
# its limit.
set final [eco_clock::figures [top::block_clock_latencies lcor_tile] \
               [eco_clock::strip_summary $launching $capturing] $no_shift $midpoints]
puts [format "ECO flavour: result, score %.3f, latest tile pin %.1f ps at SS: %s" \
          [eco_clock::score $final] [dict get $final slow,tile_latest] [eco_clock::describe $final]]
set misses 0
dict for {key limit} $eco_clock::limits {
    if {[dict get $final $key] > $limit} {
        puts [format "ECO flavour: %s %.1f ps over its limit of %s ps" $key [dict get $final $key] $limit]
        incr misses
    }
}
if {[dict get $final slow,tile_latest] > $insertion} {
    puts [format "ECO flavour: latest tile pin %.1f ps over its limit of %s ps" [dict get $final slow,tile_latest] $insertion]
    incr misses
}
puts "ECO flavour: $misses windows over their limits"

# The masters' pins and outlines are those of the other flavour, so every
# wire stays as it is and the extraction holds.
eco_violations flavour_after
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_eco_flavour.odb
file copy -force $::env(RESULTS_DIR)/5_eco_hold.sdc $::env(RESULTS_DIR)/5_eco_flavour.sdc
