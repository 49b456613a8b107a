# Sessions of the routed-layout gate: timing in one mode and corner, or the layout's legality
#
# Set by check_flow.py: CHECK_TASK (timing, layout or grid), CHECK_LEFS, CHECK_DEF, CHECK_RESULT,
# CHECK_THREADS and, for timing, CHECK_LIBS, CHECK_SDC, CHECK_SPEF (may be empty) and CHECK_SET_RC.

set_thread_count $::env(CHECK_THREADS)
set result [open $::env(CHECK_RESULT) w]

set started [clock milliseconds]

proc record {key args} {
  set elapsed [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
  puts $::result [join [concat [list $key $elapsed] $args] "\t"]
  flush $::result
}

proc captured {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    append text "\n\[ERROR\] $message"
  }
  return $text
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return none
  }
  format %.1f [expr {$seconds * 1e12}]
}

proc worst_endpoint {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  get_full_name [[lindex $ends 0] pin]
}

# layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {$::env(CHECK_TASK) eq "timing"} {
  foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
  }
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
record read

if {$::env(CHECK_TASK) eq "timing"} {
  # parasitics
  set spef $::env(CHECK_SPEF)
  if {$spef ne ""} {
    set text [captured { read_spef $spef }]
    record spef_warnings [regexp -all -line {^\[WARNING} $text]
    record parasitics [file tail $spef]
  } else {
    source $::env(CHECK_SET_RC)
    estimate_parasitics -placement
    record parasitics "estimated from placement"
  }

  # The SDC places its port delays at the mean clock arrival, which it measures only on a built tree.
  set ::clock_tree_built 1
  set text [captured { read_sdc $::env(CHECK_SDC) }]
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      record sdc $line
    }
  }
  set_propagated_clock [all_clocks]
  record sdc_read

  # The SDC's set_load comes after the parasitics, and OpenSTA times it only once they are read again.
  if {$spef ne ""} {
    captured { read_spef $spef }
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
  record timed

  # constraints
  set listing [open "[file rootname $::env(CHECK_RESULT)]_check_setup.txt" w]
  foreach {category flag} {
    unclocked -no_clock
    unconstrained -unconstrained_endpoints
    input-delay -no_input_delay
    output-delay -no_output_delay
    multiple-clocks -multiple_clock
    loops -loops
    generated-clocks -generated_clocks
  } {
    set text [captured { check_setup -verbose $flag }]
    puts $listing $text
    set count 0
    regexp {There (?:is|are) (\d+)} $text -> count
    set names {}
    foreach {whole name} [regexp -all -inline -line {^  (\S.*)$} $text] {
      lappend names $name
    }
    record check_setup $category $count [join [lrange $names 0 2] " "]
  }
  close $listing

  # slack
  foreach {kind side} {setup max hold min} {
    record slack $kind [picoseconds [sta::worst_slack_cmd $side]] \
      [picoseconds [sta::total_negative_slack_cmd $side]] [worst_endpoint $side]
  }
}

if {$::env(CHECK_TASK) eq "layout"} {
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  record grid $grid

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  record macros [llength $macros]
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      record macro unplaced $name
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      record macro outside $name
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
      record macro grid $name
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [lindex $macros $i]
    if {![$first isPlaced]} continue
    set a [$first getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [lindex $macros $j]
      if {![$second isPlaced]} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        record macro overlap "[$first getName] [$second getName]"
      }
    }
  }

  # placement
  set text [captured { check_placement -verbose }]
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line] || [regexp -nocase {fail|violation} $line]} {
      record placement $line
    }
  }

  # supply pins
  set supply_terms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_terms $master_name]} {
      set names {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend names [$mterm getName]
        }
      }
      dict set supply_terms $master_name $names
    }
    foreach term [dict get $supply_terms $master_name] {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        record supply_pin "[$inst getName]/$term"
      }
    }
  }
}

if {$::env(CHECK_TASK) eq "grid"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    set text [captured { check_power_grid -net $name }]
    set problems [regexp -all -line {^\[(WARNING|ERROR)} $text]
    set whole [regexp {All shapes on net \S+ are connected} $text]
    record grid $name [expr {$whole && !$problems ? "whole" : "broken"}] $problems
    foreach line [lrange [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text] 0 2] {
      record grid_message $name $line
    }
  }
}

record done
close $result
