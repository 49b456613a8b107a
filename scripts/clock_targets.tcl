# Clock insertion delay and skew per clock
#
# Limits in ps come from the caller: CLOCK_MAX_SKEW and, for clk,
# CLOCK_MACRO_EARLY as "low high" (how much earlier the macros are clocked than
# the mean flop). The insertion delay has no target and is only reported.

source [file join [file dirname [info script]] timing_load.tcl]

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]]
}

set max_skew $::env(CLOCK_MAX_SKEW)
lassign $::env(CLOCK_MACRO_EARLY) early_low early_high
set failures 0

proc verdict {passed name text} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

foreach clock_name {clk reg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    verdict 0 "${clock_name}_tree" "the constraints define no clock $clock_name"
    continue
  }

  # The macros are clocked early on purpose and are judged on their own below.
  set flop_latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend flop_latencies $arrival
    }
  }
  if {[llength $flop_latencies] == 0} {
    verdict 0 "${clock_name}_tree" "no register is clocked by $clock_name"
    continue
  }
  lassign [stats $flop_latencies] low high mean

  # A register fed straight from the port has no tree above it.
  set unbuffered 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet [get_full_name $net]]] > 0} {
      incr unbuffered
    }
  }
  verdict [expr {$unbuffered == 0}] "${clock_name}_tree" \
    "[llength $flop_latencies] flops, $unbuffered on the port's own net"
  puts [format "NOTE  %-22s %.1f to %.1f ps, mean %.1f" "${clock_name}_insertion" $low $high $mean]
  verdict [expr {$high - $low <= $max_skew}] "${clock_name}_skew" \
    [format "%.1f ps across the flops (limit %s)" [expr {$high - $low}] $max_skew]

  if {$clock_name eq "clk"} {
    set macro_latencies {}
    foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
      set arrival [get_property [get_pins [get_full_name $inst]/clk] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend macro_latencies $arrival
      }
    }
    if {[llength $macro_latencies] == 0} {
      verdict 0 "clk_macro_tap" "no macro clock pin is timed"
    } else {
      lassign [stats $macro_latencies] macro_low macro_high macro_mean
      set early [expr {$mean - $macro_mean}]
      verdict [expr {$early >= $early_low && $early <= $early_high}] "clk_macro_tap" \
        [format "%d macros at %.1f to %.1f ps, %.1f ps before the mean flop (%s to %s)" \
           [llength $macro_latencies] $macro_low $macro_high $early $early_low $early_high]
    }
  }
}

puts "clock targets at $corner: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
