# ----------------------------------------------------------------------------
# shift_hold.tcl
# Scan enable tree and shift mode hold repair
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl

read_db $results/4_1_cts.odb

# scan_en is held low in func, so the chains and the forced clock gates
# are timed only here, in a session of their own.
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

# Both modes hold scan_en by case analysis, and a held net gets no slew, so
# repair never saw its tree. Sign-off reads slew on it all the same (324 ps
# against 320), so scan_en is left free for this stage. Hold repair then
# takes shift and capture paths in one pass.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement

report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/shift_hold_before.txt

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose -report_file_name $results/reports/shift_check_placement.txt
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_summary shift_hold
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/shift_hold_ends.txt

write_db  $results/4_2_shift_hold.odb
write_def $results/4_2_shift_hold.def
