# ----------------------------------------------------------------------------
# eco.tcl
# Post-route repair on extracted parasitics
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/pin_keepouts.tcl
source flow/extraction.tcl

# The routed block is extracted again on sign-off's basis, and this stage's
# parasitics start from it.
extract_routed $results/5_2_route.def $results/5_3_eco.spef
read_routed $results/5_2_route.odb $results/5_3_eco.spef

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Path ends under a slack, from the end list of the timer
proc count_ends {side scene slack file} {
    report_checks -path_delay $side -scenes $scene -slack_max $slack \
        -group_path_count 1000000 -endpoint_path_count 1 -format end > $file
    set listing [open $file]
    set count 0
    foreach line [split [read $listing] "\n"] {
        if {[regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            incr count
        }
    }
    close $listing
    return $count
}

# Slew, load and fanout limits, with scan_en free, as sign-off checks the
# nets that case analysis holds too
proc count_limits {file} {
    global scan_enable

    unset_case_analysis [get_ports $scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -scenes slow -violators > $file
    set_case_analysis 0 [get_ports $scan_enable]
    set listing [open $file]
    set text [read $listing]
    close $listing
    set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$file lists no violation but is not empty"
    }
    return $count
}

# Router markers in the report of the last detailed route
proc count_markers {file} {
    set listing [open $file]
    set text [read $listing]
    close $listing
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$file lists no marker but is not empty"
    }
    return $count
}

proc eco_figures {tag} {
    global block results hold_margin

    set hold_buffers 0
    set cell_area    0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match hold* [$inst getName]]} {
            incr hold_buffers
        }
    }
    return [dict create \
        setup_worst  [worst_slack -max -scene slow] \
        setup_total  [total_negative_slack -max -scene slow] \
        hold_worst   [worst_slack -min -scene fast] \
        hold_total   [total_negative_slack -min -scene fast] \
        hold_ends    [count_ends min fast $hold_margin $results/reports/eco_hold_ends_$tag.txt] \
        limits       [count_limits $results/reports/eco_limits_$tag.txt] \
        hold_buffers $hold_buffers \
        cell_area    $cell_area]
}

# Cells in place are kept there, so that only new cells take free sites.
# They get their status back at the end.
set held {}
proc hold_cells_in_place {} {
    global block held

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}

# Spare cells must leave the rounds as they entered them.
proc spare_cells {} {
    global block spare_prefix

    lmap inst [$block getInsts] {
        if {![string match "${spare_prefix}*" [$inst getName]]} continue
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]
    }
}
set spares [spare_cells]

set before [eco_figures before]
set markers_before [count_markers $results/reports/route_drc.rpt]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Each round repairs what misses on the last extraction, places the new
# cells, routes the nets it touched and extracts again. Cells keep their
# footprint when resized, so that no neighbour has to move.
set eco_rounds 3
set round      0
set figures    $before
while {$round < $eco_rounds} {
    set setup_miss [expr {[dict get $figures setup_worst] < 0}]
    set hold_miss  [expr {[dict get $figures hold_ends] > 0}]
    set limit_miss [expr {[dict get $figures limits] > 0}]
    if {!$setup_miss && !$hold_miss && !$limit_miss} break
    incr round
    puts "ECO round $round: setup [dict get $figures setup_worst] ps, [dict get $figures hold_ends]\
          ends under the hold margin, [dict get $figures limits] limit violations"

    hold_cells_in_place
    global_route -start_incremental
    if {$limit_miss} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint
    }
    if {$setup_miss} {
        repair_timing -setup -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -match_cell_footprint
    }
    if {$hold_miss} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves \
            -match_cell_footprint
    }
    detailed_placement
    check_placement -verbose -report_file_name $results/reports/eco_check_placement.txt
    global_route -end_incremental

    set keepouts [add_pin_keepouts]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $results/reports/eco_drc.rpt -verbose 1
    remove_pin_keepouts $keepouts

    write_def $results/5_3_eco.def
    extract_routed $results/5_3_eco.def $results/5_3_eco.spef
    read_extraction $results/5_3_eco.spef
    set figures [eco_figures round$round]
}

# Without a round the routed block's extraction stands.
if {$round > 0} {
    set markers_after [count_markers $results/reports/eco_drc.rpt]
} else {
    set markers_after $markers_before
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {[spare_cells] ne $spares} {
    error "the ECO resized or moved spare cells"
}

write_db  $results/5_3_eco.odb
write_def $results/5_3_eco.def

set summary [open $results/reports/eco.txt w]
puts $summary [format "%-38s %12s %12s" Figure Before After]
foreach {key label format} {
    setup_worst  "Worst setup slack, SS (ps)"            %.1f
    setup_total  "Total negative setup slack, SS (ps)"   %.1f
    hold_worst   "Worst hold slack, FF (ps)"             %.1f
    hold_total   "Total negative hold slack, FF (ps)"    %.1f
    hold_ends    "Ends under the hold margin, FF"        %d
    limits       "Slew, load and fanout violations, SS"  %d
    hold_buffers "Hold buffers"                          %d
    cell_area    "Cell area (um2)"                       %.2f
} {
    puts $summary [format "%-38s %12s %12s" $label \
        [format $format [dict get $before $key]] [format $format [dict get $figures $key]]]
}
puts $summary [format "%-38s %12d %12d" "Router markers" $markers_before $markers_after]
puts $summary [format "%-38s %12s %12d" "Repair rounds" "" $round]
close $summary

# A repair that leaves a real violation or a router marker stops the flow,
# and the remaining ends are in reports/eco_hold_ends_round*.txt.
if {[dict get $figures setup_worst] < 0 || [dict get $figures hold_worst] < 0} {
    error "the ECO left setup or hold violations, see $results/reports/eco.txt"
}
if {[dict get $figures limits] > 0 || $markers_after > $markers_before} {
    error "the ECO left limit violations or new router markers, see $results/reports/eco.txt"
}
