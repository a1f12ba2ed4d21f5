# ----------------------------------------------------------------------------
# final.tcl
# Fill, supplies and final views of the routed block
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/extraction.tcl

read_routed $results/5_4_vt.odb $results/5_4_vt.spef

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/final_check_placement.txt
check_antennas -report_file $results/reports/antenna_final.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_routed $results/6_final.def $results/6_final.spef
read_extraction $results/6_final.spef
stage_summary final
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $results/reports/final_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/final_hold_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $results/reports/final_setup_paths.txt

# Limits with scan_en free, as sign-off checks the nets that case analysis
# holds too
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -violators > $results/reports/final_limits.txt
