# ----------------------------------------------------------------------------
# results.tcl
# Final database, netlist and extracted timing of a layout
# ----------------------------------------------------------------------------

# Writes 6_final.odb, .def, .v and .spef into results and times the
# extraction. The netlist leaves out fill and taps.
proc write_final_results {} {
    global results

    write_db  $results/6_final.odb
    write_def $results/6_final.def

    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $results/6_final.v

    extract_routed $results/6_final.def $results/6_final.spef
    read_extraction $results/6_final.spef
    stage_summary final
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
        > $results/reports/final_setup_ends.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
        > $results/reports/final_hold_ends.txt
}
