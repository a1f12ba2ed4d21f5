# ----------------------------------------------------------------------------
# metal_eco.tcl
# Spare cells wired in by metal and vias only
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/pin_keepouts.tcl
source flow/extraction.tcl
source flow/results.tcl

set eco_work    [from_env ECO_WORK build/metal/work]
set eco_results [from_env ECO_RESULTS build/metal/flow]
set_thread_count [from_env NUM_CORES $threads]
file mkdir $eco_results/reports

read_routed $results/6_final.odb $results/6_final.spef

set block [ord::get_db_block]
source $eco_work/plan.tcl

set started [clock seconds]

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------

proc cell_record {} {
    global block

    set record {}
    foreach inst [$block getInsts] {
        lappend record [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}
set cells_before [cell_record]

proc find_net {name} {
    global block

    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the base"
    }
    return $net
}

proc find_term {inst_name pin} {
    global block

    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name in the base"
    }
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "no pin $inst_name/$pin in the base"
    }
    return $term
}

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Spares and their tie nets carry dont_touch from the spare stage, which
# also bars new connections. The mark is lifted for the edit and set again.
set changed [dict create]
set marked  {}
foreach cell $eco_cells {
    lassign $cell spare pins role
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        error "no spare $spare in the base"
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
    }
    foreach {pin net_name} $pins {
        set term [find_term $spare $pin]
        set old  [$term getNet]
        if {$old ne "NULL"} {
            if {[$old isDoNotTouch]} {
                $old setDoNotTouch 0
                lappend marked $old
            }
            dict set changed [$old getName] 1
            $term disconnect
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        $term connect $net
        dict set changed $net_name 1
    }
}

foreach move $eco_moves {
    lassign $move inst_name pin net_name
    set term [find_term $inst_name $pin]
    dict set changed [[$term getNet] getName] 1
    $term disconnect
    $term connect [find_net $net_name]
}

foreach object $marked {
    $object setDoNotTouch 1
}

# Only the nets whose pins changed lose their wires.
set rerouted [lsort [dict keys $changed]]
foreach name $rerouted {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set keepouts [add_pin_keepouts]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $eco_results/reports/route_drc.rpt -verbose 1
remove_pin_keepouts $keepouts

if {[cell_record] ne $cells_before} {
    error "the metal-only change moved, added, removed or resized a cell"
}
set route_seconds [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set results $eco_results
write_final_results

# Paths through each added cell, by its output pin
set listing [open $results/reports/metal_eco.txt w]
puts $listing [format "%-14s %-24s %-16s %10s %10s" Role Spare Master "setup SS" "hold FF"]
set worst_setup Inf
set worst_hold  Inf
foreach cell $eco_cells {
    lassign $cell spare pins role
    set inst [$block findInst $spare]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins $spare/[[$term getMTerm] getName]]
        }
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold  [expr {min($worst_hold, $hold)}]
    puts $listing [format "%-14s %-24s %-16s %10.1f %10.1f" $role $spare [[$inst getMaster] getName] $setup $hold]
    report_checks -through $pin -path_delay max -scenes slow -fields {fanout capacitance slew} \
        >> $eco_work/paths_[string map {/ _} $role].txt
}
puts $listing ""
puts $listing [format "%-12s %-30s %10s %10s %10s %10s" "Gated net" "Into" "setup" "setup" "hold" "hold"]
puts $listing [format "%-12s %-30s %10s %10s %10s %10s" "" "" "before" "after" "before" "after"]
foreach gate $eco_gates {
    lassign $gate net_name sites gated setup_before hold_before
    set pins [get_pins -of_objects [get_nets $gated] -filter "direction == input"]
    set setup_after Inf
    set hold_after  Inf
    foreach pin $pins {
        set setup_after [expr {min($setup_after, [get_property $pin slack_max])}]
        set hold_after  [expr {min($hold_after, [get_property $pin slack_min])}]
    }
    puts $listing [format "%-12s %-30s %10.1f %10.1f %10.1f %10.1f" $net_name [join $sites ", "] \
        $setup_before $setup_after $hold_before $hold_after]
}
puts $listing ""
puts $listing [format "%-34s %10.1f ps" "Worst setup slack, SS" [worst_slack -max -scene slow]]
puts $listing [format "%-34s %10.1f ps" "Worst hold slack, FF" [worst_slack -min -scene fast]]
puts $listing [format "%-34s %10.1f ps" "Worst setup through the spares" $worst_setup]
puts $listing [format "%-34s %10.1f ps" "Worst hold through the spares" $worst_hold]
puts $listing [format "%-34s %10d" "Nets with new wires" [llength $rerouted]]
foreach name $rerouted {
    puts $listing "  $name"
}
puts $listing [format "%-34s %10d s" "Routing time" $route_seconds]
close $listing

# The change must keep the margins of the flow: vt_setup_margin at SS, as
# the threshold swap left it, and hold_margin at FF.
if {[worst_slack -max -scene slow] < 0 || [worst_slack -min -scene fast] < 0} {
    error "the change left setup or hold violations, see $results/reports/metal_eco.txt"
}
if {$worst_setup < $vt_setup_margin || $worst_hold < $hold_margin} {
    error "a path through the spares is under the flow's margin, see $results/reports/metal_eco.txt"
}
