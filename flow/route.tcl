# ----------------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill and final views
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl

read_db $results/4_2_shift_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------------

# Many macro pins end 24 nm short of one of the macro's own M4 supply
# strips. A via from M5 onto such a pin needs an M4 patch that breaks
# spacing to the strip, which left 888 markers at the register files. A
# keep-out on M5 along each pin edge makes the router enter every pin
# straight on M4. It is removed again after routing.
lassign $pin_keepout outside inside
set dbu      [$block getDbUnitsPerMicron]
set outside  [expr {round($outside * $dbu)}]
set inside   [expr {round($inside * $dbu)}]
set layer    [[ord::get_db_tech] findLayer $pin_keepout_layer]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach term [$inst getITerms] {
        if {[$term getSigType] eq "SIGNAL"} break
    }
    set pin [$term getBBox]
    set gaps [dict create \
        west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
        west  { set strip [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]] }
        east  { set strip [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]] }
        south { set strip [list [$box xMin] [expr {[$box yMin] - $outside}] [$box xMax] [expr {[$box yMin] + $inside}]] }
        north { set strip [list [$box xMin] [expr {[$box yMax] - $inside}] [$box xMax] [expr {[$box yMax] + $outside}]] }
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$strip]
}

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

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

write_db $results/5_2_route.odb

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $results/reports/route_check_placement.txt
check_antennas -report_file $results/reports/antenna_final.txt

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The database and DEF go out before extraction, which drops the router's
# patches.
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef  $results/6_final.spef
stage_summary route
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $results/reports/route_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/route_hold_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $results/reports/route_setup_paths.txt

# Limits with scan_en free, as sign-off checks the nets that case analysis
# holds too
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -violators > $results/reports/route_limits.txt
