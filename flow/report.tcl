# ----------------------------------------------------------------------------
# report.tcl
# Timing and clock summary of a layout stage
# ----------------------------------------------------------------------------

# Setup and hold at both corners, then latency and skew of each clock at
# each corner, into reports/STAGE.txt
proc stage_summary {stage} {
    global results

    set summary $results/reports/$stage.txt
    set listing [open $summary w]
    puts $listing [format "%-8s %-6s %10s %12s" check corner "worst (ps)" "total (ps)"]
    foreach {check side} {setup -max hold -min} {
        foreach corner {slow fast} {
            puts $listing [format "%-8s %-6s %10.1f %12.1f" $check $corner \
                [worst_slack $side -scene $corner] \
                [total_negative_slack $side -scene $corner]]
        }
    }
    close $listing

    report_design_area >> $summary
    foreach corner {slow fast} {
        report_clock_latency -scenes $corner -digits 1 >> $summary
        report_clock_skew -scenes $corner -digits 1    >> $summary
    }
}
