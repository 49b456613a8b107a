# Transitions on the clock nets at one corner and mode
#
# The specification holds every clock net to 90 ps. The SDC asks for it with
# set_max_transition -clock_path, which the timer does not apply, so this
# check reads the transition of every pin that the timer counts as part of a
# clock network and judges it against CLOCK_SLEW_LIMIT (ps). Set by the caller
# as for timing_load.tcl, with LAYOUT_SPEF from an extraction of the routes as
# sign-off makes it (eco/extract.tcl), and LAYOUT_MODE for the report.

source [file join [file dirname [info script]] timing_load.tcl]

set limit $::env(CLOCK_SLEW_LIMIT)
set mode $::env(LAYOUT_MODE)
set label "$corner $mode"

set checked 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list [get_full_name $pin] $slew]
  }
}

foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
  lassign $item name slew
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  puts [format "OVER  %-50s %7.2f ps  net %s" $name $slew [expr {$net eq "" ? "-" : [get_full_name $net]}]]
}

# A layout without clock pins, or a timer that gives them no transition,
# cannot pass.
set passed [expr {$checked > 0 && [llength $over] == 0}]
puts [format "%-4s  clock_slew_%-11s %d pins over %s ps of %d clock pins; worst %.2f ps at %s" \
  [expr {$passed ? "PASS" : "FAIL"}] [string tolower $corner]_$mode [llength $over] $limit $checked \
  $worst $worst_pin]
puts "clock slew at $label: [expr {$passed ? "PASS" : "FAIL"}]"
exit [expr {$passed ? 0 : 1}]
