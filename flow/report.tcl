# Timing, size and Vt reports of a stage, and its DEF

proc stage_report {stage {parasitics -placement}} {
    set reports $::env(REPORTS_DIR)
    estimate_parasitics $parasitics

    # The flow leaves scan_en free; the reports show the functional mode.
    set_case_analysis 0 [get_ports scan_en]

    with_output_to_variable setup {
        report_checks -path_delay max -corner slow -group_path_count 5 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    with_output_to_variable hold {
        report_checks -path_delay min -corner fast -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    set file [open $reports/${stage}_paths.txt w]
    puts $file $setup
    puts $file $hold
    close $file

    # cells by threshold flavour, without taps and fill
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [get_cells *] {
        set name [get_property $inst ref_name]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [string match TAPCELL* $name]} continue
        dict incr counts $flavour
        incr total
    }

    with_output_to_variable summary {
        foreach corner {slow fast} {
            puts "$corner setup [format %.1f [worst_slack -max -corner $corner]] ps"
            puts "$corner hold [format %.1f [worst_slack -min -corner $corner]] ps"
        }
        report_tns -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout
        report_design_area
    }
    set file [open $reports/${stage}_summary.txt w]
    puts $file $summary
    puts $file "standard cells $total"
    dict for {flavour count} $counts {
        puts $file [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $file

    unset_case_analysis [get_ports scan_en]
    write_def $::env(RESULTS_DIR)/$stage.def
}
