# ----------------------------------------------------------------------------
# timing_gap.tcl
# Endpoint slacks of a routed layout as the flow reads them
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/extraction.tcl

set gap_db   [from_env GAP_DB $results/6_final.odb]
set gap_spef [from_env GAP_SPEF $results/6_final.spef]
set gap_dir  [from_env GAP_DIR build/timing_gap]
file mkdir $gap_dir

read_routed $gap_db $gap_spef

# Ends within this slack of zero, in ps, far more than the sign-off's
# worst hundred need
set window 250

report_checks -path_delay max -scenes slow -slack_max $window \
    -group_path_count 1000000 -endpoint_path_count 1 -format end > $gap_dir/flow_setup.txt
report_checks -path_delay min -scenes fast -slack_max $window \
    -group_path_count 1000000 -endpoint_path_count 1 -format end > $gap_dir/flow_hold.txt
