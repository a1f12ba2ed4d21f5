# ----------------------------------------------------------------------------
# place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_6_scan_swap.odb
read_sdc $func_sdc

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $results/reports/place_slack.txt
report_tns -max        >> $results/reports/place_slack.txt

write_db  $results/3_1_place.odb
write_def $results/3_1_place.def
