# Standard-cell power of a layout stage at TT, with the workload's activity of a routed run

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz] {
      read_liberty $lib
    }
  }
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(ESTIMATE_DB)
# The stage's SDC names the slow library in its driving cells, which are left
# out: the ports' drivers barely change the cells' power.
set sdc_in [open $::env(ESTIMATE_SDC)]
set sdc_copy $::env(ESTIMATE_OUT).sdc
set sdc_out [open $sdc_copy w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Pins that the activity file names take its figures; the rest are propagated.
# The file's own setters end it, so only its table is read here.
namespace eval ::so {}
set activity [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $activity
# Activities are given per cycle of the fastest clock, clk at 1.1 GHz.
set clock_rate [expr {1e12 / [get_property [get_clocks clk] period]}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -activity [expr {$rate / $clock_rate}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -activity [expr {$rate / $clock_rate}] -duty $duty
    incr annotated
  }
}
puts "annotated $annotated pins and ports"

set macros [get_cells -filter "ref_name =~ fakeram*"]
set cells [get_cells -filter "ref_name !~ fakeram*"]
report_power -instances $macros > $::env(ESTIMATE_OUT).macros
report_power > $::env(ESTIMATE_OUT)
