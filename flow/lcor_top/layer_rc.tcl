# ==============================================================================
# layer_rc.tcl : layer parasitics of global routing, set from the routed top
# ==============================================================================

# The platform's values per unit length, with every signal layer's
# capacitance and resistance scaled by the ratio of extracted to estimated
# totals, measured on run top-route-3: the global routes of its 5_1_grt
# database estimated with the platform's values, against sign-off's SS
# extraction of its routed layout, over the 5,821 nets estimated at 10 fF or
# more (scripts/rc_correlation.tcl and rc_correlation.py; runs/top-route-4.rst).
# Capacitance read 1.120 times the estimate and resistance 0.912 times.
namespace eval top {
  variable rc_scale_capacitance 1.12
  variable rc_scale_resistance  0.91
}

proc top::scaled_layer_rc {} {
  set platform_file $::env(PLATFORM_DIR)/setRC.tcl
  source $platform_file
  set channel [open $platform_file]
  set scaled 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
           $line -> layer resistance capacitance]} {
      set_layer_rc -layer $layer \
        -resistance [expr {$resistance * $top::rc_scale_resistance}] \
        -capacitance [expr {$capacitance * $top::rc_scale_capacitance}]
      incr scaled
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} \
                 $line -> resistance capacitance]} {
      set_wire_rc -signal \
        -resistance [expr {$resistance * $top::rc_scale_resistance}] \
        -capacitance [expr {$capacitance * $top::rc_scale_capacitance}]
    }
  }
  close $channel
  if {$scaled == 0} {
    error "layer_rc: no set_layer_rc line with resistance and capacitance in $platform_file"
  }
  puts [format "Layer parasitics: %d layers scaled, capacitance x %.2f, resistance x %.2f" \
          $scaled $top::rc_scale_capacitance $top::rc_scale_resistance]
}

top::scaled_layer_rc
