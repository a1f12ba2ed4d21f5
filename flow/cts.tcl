# ----------------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair in functional mode
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl

read_db $results/3_3_detail_place.odb
read_sdc $func_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# The placer leaves the gates on core_clk wherever their enables pull
# them. They are packed at the core centre, where the root of the tree
# then stands, so that every gated branch starts from the same point.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $root_gate_master} continue
    foreach pattern $root_gate_names {
        if {[string match $pattern [$inst getName]]} {
            lappend gates $inst
            break
        }
    }
}
if {[llength $gates] != $root_gate_count} {
    error "expected $root_gate_count root clock gates, found [llength $gates]"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set core       [$block getCoreArea]
set row_site   [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set pitch      [expr {[[[lindex $gates 0] getMaster] getWidth] + 2 * $site_width}]
set rows       [expr {($root_gate_count + $root_gate_columns - 1) / $root_gate_columns}]
set west       [expr {([$core xMin] + [$core xMax] - $root_gate_columns * $pitch) / 2}]
set south      [expr {([$core yMin] + [$core yMax] - $rows * $row_height) / 2}]
set west       [expr {[$core xMin] + ($west - [$core xMin]) / $site_width * $site_width}]
set south      [expr {[$core yMin] + ($south - [$core yMin]) / $row_height * $row_height}]

set index 0
foreach inst $gates {
    $inst setLocation [expr {$west + ($index % $root_gate_columns) * $pitch}] \
        [expr {$south + ($index / $root_gate_columns) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach inst $gates {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, where the trunks are routed, in place of
# the platform's 51 ohm/um average.
set_wire_rc -clock -layer $clock_layer

# Both clocks get a tree. The macro clock pins stay on the nets of their
# gates, and the builder gives each its own leaf of the register tree.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)/cts.tcl
}
clock_tree_synthesis -buf_list $clock_buffers {*}$tree_options
report_cts -out_file $results/reports/cts_tree.txt

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------

# Chains stitched by location joined flops on different leaves at two links
# in three, and those links took most of the hold buffers. Each chain is put
# in leaf order here, before any repair sees it.
source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Setup repair before the tree took the buffer off core_rst_n and left an
# AND gate on the port. Each input port gets a single buffer again, and its
# net is held so that later repairs keep it that way.
foreach port [get_ports -filter "direction == input"] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] != 1 || ![string match BUF* [$first getName]]} {
        insert_buffer -buffer_cell $port_buffer -net [$net getName]
    }
    $net setDoNotTouch 1
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/reports/cts_check_placement.txt
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
stage_summary cts

# Arrival at each macro clock pin, to hold against the register latencies
# of the summary
set macro_pins [open $results/reports/cts_macro_clocks.txt w]
puts $macro_pins [format "%-42s %-26s %-17s %s" pin net "slow early:late" "fast early:late"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        set times {}
        foreach corner {slow fast} {
            with_output_to_variable arrival [list report_arrival -scene $corner -digits 1 $pin]
            regexp {\^\) r (\S+)} $arrival -> time
            lappend times $time
        }
        puts $macro_pins [format "%-42s %-26s %-17s %s" [get_full_name $pin] [$net getName] {*}$times]
    }
}
close $macro_pins

report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
    > $results/reports/cts_setup_ends.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end \
    > $results/reports/cts_hold_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $results/reports/cts_setup_paths.txt

write_db  $results/4_1_cts.odb
write_def $results/4_1_cts.def
