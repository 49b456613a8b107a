# Layout and constraints for the project's timing checks, at one corner
#
# Set by the caller: LAYOUT_DEF, LAYOUT_SDC, LAYOUT_CORNER (slow, typical or
# fast), and optionally LAYOUT_SPEF, LAYOUT_WORK (where extracted parasitics
# go) and PLATFORM_DIR.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner [dict get {slow SS typical TT fast FF} $::env(LAYOUT_CORNER)]
set_thread_count 4

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The macros have a typical view only.
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# layout and constraints
read_def $::env(LAYOUT_DEF)

# The SDC places its port delays at the mean clock arrival, which it measures
# only on a built tree. Without this the input delays stood at the ideal
# clock, 220 ps early, and the B0 dry run counted 3,206 input hold misses that
# sign-off does not see.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# parasitics: given, extracted from the routes, or estimated from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "read from $::env(LAYOUT_SPEF)"
} elseif {$routed} {
  # The timer sees the extracted wires only once they are read back from SPEF:
  # without that the clock tree timed at 283 ps where sign-off has 480.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set work [expr {[info exists ::env(LAYOUT_WORK)] ? $::env(LAYOUT_WORK) : [pwd]}]
  set spef [file join $work [file rootname [file tail $::env(LAYOUT_DEF)]]_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "timing: $::env(LAYOUT_DEF) at $corner, parasitics $parasitics"
