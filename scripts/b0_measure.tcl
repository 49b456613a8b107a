# What a B0 fix would have to touch, at one corner and mode
#
# B0_MEASURE is slew (nets above B0_SLEW_LIMIT ps) or hold (endpoints under
# B0_HOLD_MARGIN ps of slack with no clock uncertainty). Each finding is one
# line of B0_OUT.

source [file join [file dirname [info script]] timing_load.tcl]

set out [open $::env(B0_OUT) w]
puts $out "# $::env(B0_MEASURE) at $corner, $::env(LAYOUT_SDC), parasitics $parasitics"

if {$::env(B0_MEASURE) eq "slew"} {
  set limit $::env(B0_SLEW_LIMIT)
  array set worst {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set name [get_full_name $net]
      if {![info exists worst($name)] || $worst($name) < $slew} {
        set worst($name) $slew
      }
    }
  }
  foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    set name [get_full_name $port]
    if {[string is double -strict $slew] && $slew > $limit \
        && (![info exists worst($name)] || $worst($name) < $slew)} {
      set worst($name) $slew
    }
  }
  foreach name [lsort [array names worst]] {
    puts $out [format "slew %s %.1f" $name $worst($name)]
  }
  puts "b0: [array size worst] nets above $limit ps"
} else {
  set margin $::env(B0_HOLD_MARGIN)
  set_clock_uncertainty -hold 0 [all_clocks]
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $margin} {
      puts $out [format "hold %s %.1f" [get_full_name $pin] $slack]
      incr count
    }
  }
  puts "b0: $count endpoints under $margin ps of hold slack"
}
close $out
