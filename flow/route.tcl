# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing with extracted timing
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/pin_keepouts.tcl

read_db $results/4_3_spares.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------------

set keepouts [add_pin_keepouts]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Overflow stops the run here, with the crowded places in the report.
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# Slew, load and hold again on the routed wires. In the first route the
# hold slack at FF fell from 9.4 ps after the tree to 2.0 ps, and sign-off
# read 0.8 ps, so the margin is restored here. Nets that new buffers or
# moved cells touch are routed again.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental

write_db $results/5_1_global_route.odb

estimate_parasitics -global_routing
stage_summary global_route
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $results/reports/global_route_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/global_route_hold_ends.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit has no antenna rules and no diode, so a violation can only come
# from a changed technology LEF. Bridges are the one cure then.
set antennas [check_antennas -report_file $results/reports/antenna_global.txt]
if {$antennas > 0} {
    repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $results/reports/route_drc.rpt -verbose 1

remove_pin_keepouts $keepouts

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The ECO stage compares its own DEF against this one.
write_db  $results/5_2_route.odb
write_def $results/5_2_route.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef  $results/5_2_route.spef
stage_summary route
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $results/reports/route_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/route_hold_ends.txt
