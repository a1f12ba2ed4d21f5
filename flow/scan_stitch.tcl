# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location within each clock domain
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/3_1_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    set found {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend found $term
        }
    }
    return $found
}

# Clock source of a register pin, through buffers, inverters and clock gates:
# the port name, followed by "~" for each inversion on the way.
proc clock_source {term} {
    set net [$term getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return "[[lindex $ports 0] getName][string repeat ~ [expr {$inverted % 2}]]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            if {[string match INV* $master]} {
                incr inverted
            }
            set net [[lindex [signal_inputs $inst] 0] getNet]
        } else {
            return logic
        }
    }
    return none
}

# The flop whose D a QN reaches through at most two single-input cells
proc next_flop {inst candidates} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {[[$term getMTerm] getName] eq "D" && [dict exists $candidates [$load getName]]} {
                    return [$load getName]
                }
                if {[llength [signal_inputs $load]] == 1} {
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend further [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------

set firsts  {}
set seconds {}
set flops   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} continue
    set name [$inst getName]
    if {[string match $reset_sync $name] || [string match "${spare_prefix}*" $name]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source in {none logic}} {
        error "scan flop $name has no clock from a port ($source)"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict set flops $name [list "$source/$edge" $x $y]
    if {[string match $sync_first $name]} {
        dict set firsts $name 1
    } elseif {[string match $sync_second $name]} {
        dict set seconds $name 1
    }
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A first stage is followed at once by its own second stage, so that in
# every mode the first stage drives nothing but the next flop of its
# synchronizer, and no chain ends on it.
set nodes {}
set taken {}
dict for {name _} $firsts {
    set second [next_flop [$block findInst $name] $seconds]
    if {$second eq ""} {
        error "synchronizer stage $name reaches no second stage"
    }
    dict set nodes $name [list $name $second]
    dict set taken $second 1
}
dict for {name _} $flops {
    if {![dict exists $nodes $name] && ![dict exists $taken $name]} {
        dict set nodes $name [list $name]
    }
}

set domains {}
dict for {name members} $nodes {
    lassign [dict get $flops $name] domain x y
    dict lappend domains $domain [list $x $y $members]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Each domain gets one chain, and each further chain goes to the domain with
# the longest chains, which shares them in proportion to the flops.
proc flop_count {entries} {
    set count 0
    foreach entry $entries {
        incr count [llength [lindex $entry 2]]
    }
    return $count
}

set share {}
set sizes {}
dict for {domain entries} $domains {
    dict set share $domain 1
    dict set sizes $domain [flop_count $entries]
}
if {[dict size $share] > $scan_chains} {
    error "[dict size $share] clock domains for $scan_chains chains"
}
while {[tcl::mathop::+ {*}[dict values $share]] < $scan_chains} {
    set longest ""
    set length -1
    dict for {domain count} $share {
        set each [expr {double([dict get $sizes $domain]) / $count}]
        if {$each > $length} {
            set longest $domain
            set length $each
        }
    }
    dict incr share $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over horizontal strips, then cut into chains of equal length.
set chains {}
dict for {domain entries} $domains {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y members
        set strip [expr {int($y / $scan_strip)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $members]
    }
    set ordered [lsort -index 0 -integer [lsort -index 1 -real $keyed]]

    set count  [dict get $share $domain]
    set total  [dict get $sizes $domain]
    set chain  {}
    set done   0
    set index  1
    foreach entry $ordered {
        lappend chain {*}[lindex $entry 2]
        incr done [llength [lindex $entry 2]]
        if {$index < $count && $done >= round(double($index) * $total / $count)} {
            lappend chains [list $domain $chain]
            set chain {}
            incr index
        }
    }
    lappend chains [list $domain $chain]
}

# The larger domain takes the lower port numbers, and within a domain port k
# goes to the chain whose first flop lies k-th from the west.
set keyed {}
foreach entry $chains {
    lassign $entry domain members
    set west [[[$block findInst [lindex $members 0]] getBBox] xMin]
    lappend keyed [list [dict get $sizes $domain] $domain $west $entry]
}
set chains {}
foreach item [lsort -index 0 -integer -decreasing [lsort -index 1 [lsort -index 2 -integer $keyed]]] {
    lappend chains [lindex $item 3]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set enable [$block findNet $scan_enable]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set invert [$db findMaster INVx2_ASAP7_75t_R]

set listing [open $results/reports/scan_chains.txt w]
puts $listing [format "%-6s %-14s %7s %-4s  %s" chain domain flops end first]

set index 0
foreach entry $chains {
    lassign $entry domain members

    set in_net  [[$block findBTerm "$scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "$scan_out\[$index\]"] getNet]

    # The tie, or tied buffer, that synthesis left on the scan output goes.
    set old [driver_of $out_net]
    if {$old ne "NULL"} {
        set inst [$old getInst]
        set tied [string match TIE* [[$inst getMaster] getName]]
        foreach term [signal_inputs $inst] {
            set source [driver_of [$term getNet]]
            if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            error "$scan_out\[$index\] is driven by [$inst getName], which is not tied"
        }
        odb::dbInst_destroy $inst
    }

    set previous $in_net
    foreach name $members {
        set inst [$block findInst $name]
        set data_in [$inst findITerm SI]
        $data_in disconnect
        $data_in connect $previous
        set enable_in [$inst findITerm SE]
        if {[$enable_in getNet] eq "NULL"} {
            $enable_in connect $enable
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "${name}_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # Every flop inverts on the way through QN. An odd chain ends in an
    # inverter, so each chain passes scan_in to scan_out unchanged.
    set odd  [expr {[llength $members] % 2}]
    set last [$block findInst [lindex $members end]]
    set end  [odb::dbInst_create $block [expr {$odd ? $invert : $buffer}] "scan_out_driver_$index"]
    [$end findITerm A] connect $previous
    [$end findITerm Y] connect $out_net
    set location [$last getLocation]
    $end setLocation [lindex $location 0] [lindex $location 1]
    $end setPlacementStatus PLACED

    puts $listing [format "%-6d %-14s %7d %-4s  %s" $index $domain [llength $members] \
        [expr {$odd ? "inv" : "buf"}] [lindex $members 0]]
    incr index
}
close $listing

# One line a flop, with the polarity it holds against scan_in
set order [open $results/reports/scan_order.tsv w]
set index 0
foreach entry $chains {
    set position 0
    foreach name [lindex $entry 1] {
        puts $order "$index\t$position\t[expr {$position % 2 ? "inverted" : "true"}]\t$name"
        incr position
    }
    incr index
}
close $order

# Ties that no longer drive anything
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [string match "${spare_prefix}*" [$inst getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        break
    }
}

global_connect

write_db  $results/3_2_scan_stitch.odb
write_def $results/3_2_scan_stitch.def
