# ----------------------------------------------------------------------------
# final.tcl
# Fill, supplies and final views of the routed block
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/extraction.tcl
source flow/results.tcl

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

write_final_results
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $results/reports/final_setup_paths.txt

# Limits with scan_en free, as sign-off checks the nets that case analysis
# holds too
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -violators > $results/reports/final_limits.txt
