# ----------------------------------------------------------------------------
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees stand. Each chain keeps its flops, ports
# and end cells, and only the order of its flops changes.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc single_input {inst} {
    set count 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    expr {$count == 1}
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

# The next scan input, or the scan output port, that a net reaches through
# buffers and inverters: {kind object inversions cells}
proc next_scan_stop {net} {
    set front [list [list $net 0 {}]]
    for {set depth 0} {$depth < 16} {incr depth} {
        set further {}
        foreach item $front {
            lassign $item net inverted cells
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[string match "$::scan_out*" [$port getName]]} {
                    return [list port $port $inverted $cells]
                }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    return [list flop $term $inverted $cells]
                }
                if {[single_input $inst] && ![[$inst getMaster] isBlock]} {
                    set flip [string match INV* [[$inst getMaster] getName]]
                    lappend further [list [output_net $inst] [expr {$inverted + $flip}] \
                        [linsert $cells end $inst]]
                }
            }
        }
        set front $further
    }
    return [list none "" 0 {}]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The cells that carry nothing but the chain to its scan output port, found
# back from the port to the first net with other loads: {entry inversions},
# where entry is the input pin of the first such cell. Placement repair can
# leave the old end cell gone and the chain leaving through functional
# inverters, which stay with their own flop.
proc chain_end {port} {
    set net [$port getNet]
    set entry NULL
    set inversions 0
    while {1} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isBlock] || ![single_input $driver]
            || [string match SDF* [[$driver getMaster] getName]]} {
            break
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set entry $term
            }
        }
        incr inversions [string match INV* [[$driver getMaster] getName]]
        set net [$entry getNet]
        if {[load_count $net] > 1} break
    }
    return [list $entry $inversions]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "$scan_in\[$index\]"]
    if {$port eq "NULL"} {
        error "no port $scan_in\[$index\]"
    }
    set stop [next_scan_stop [$port getNet]]
    set head_inversions [lindex $stop 2]
    set inversions $head_inversions
    set members {}
    set link_cells {}
    while {[lindex $stop 0] eq "flop"} {
        set inst [[lindex $stop 1] getInst]
        if {[string match "${spare_prefix}*" [$inst getName]]} {
            error "chain $index reaches spare flop [$inst getName]"
        }
        lappend members $inst
        if {[llength $members] > 1} {
            lappend link_cells {*}[lindex $stop 3]
        }
        set stop [next_scan_stop [[$inst findITerm QN] getNet]]
        incr inversions [expr {1 + [lindex $stop 2]}]
    }
    lassign $stop kind object
    if {$kind ne "port" || [$object getName] ne "$scan_out\[$index\]"} {
        error "chain $index does not end at $scan_out\[$index\]"
    }
    if {$inversions % 2} {
        error "chain $index inverts"
    }
    lassign [chain_end $object] end_entry end_inversions
    if {$end_entry eq "NULL"} {
        error "chain $index has no cell before $scan_out\[$index\]"
    }

    # Every new link runs straight from QN to SI. A chain that would then
    # invert gets an inverter before its end cells.
    set invert [expr {($head_inversions + [llength $members] + $end_inversions) % 2}]
    set head_net [[[lindex $members 0] findITerm SI] getNet]
    lappend chains [list $members $head_net $end_entry $invert $link_cells]
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

# A synchronizer first stage moves with the flop after it, its own second
# stage. Within a leaf the nearest flop comes next, and a chain moves on to
# another leaf only when its leaf is used up, at the flop nearest to the
# last one.
proc leaf_order {members} {
    set units {}
    for {set position 0} {$position < [llength $members]} {incr position} {
        set inst [lindex $members $position]
        set group [list $inst]
        if {[string match $::sync_first [$inst getName]]} {
            incr position
            lappend group [lindex $members $position]
        }
        lassign [centre $inst] x y
        lappend units [list [leaf_of $inst] $x $y $group]
    }

    set leaves {}
    set index 0
    foreach unit $units {
        dict lappend leaves [lindex $unit 0] $index
        incr index
    }

    set order {}
    lassign [lindex $units 0] leaf x y
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {1} {
        while {[llength $left]} {
            set best -1
            set nearest {}
            foreach candidate $left {
                lassign [lindex $units $candidate] _ cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $candidate
                }
            }
            set left [lsearch -all -inline -not -exact $left $nearest]
            lassign [lindex $units $nearest] _ x y group
            lappend order {*}$group
        }
        if {![dict size $leaves]} break

        set best -1
        dict for {candidate indices} $leaves {
            foreach unit $indices {
                lassign [lindex $units $unit] _ cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set leaf $candidate
                }
            }
        }
        set left [dict get $leaves $leaf]
        dict unset leaves $leaf
    }
    return $order
}

proc leaf_changes {order} {
    set changes 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        if {[leaf_of [lindex $order $position]] ne [leaf_of [lindex $order $position-1]]} {
            incr changes
        }
    }
    return $changes
}

proc scan_wire {order} {
    set length 0
    for {set position 1} {$position < [llength $order]} {incr position} {
        lassign [centre [lindex $order $position-1]] x0 y0
        lassign [centre [lindex $order $position]] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------

set summary [open $results/reports/scan_order.txt w]
puts $summary [format "%-6s %7s %13s %13s %14s %14s" chain flops \
    "leaf changes" "(stitched)" "wire (um)" "(stitched)"]

set reordered {}
set index 0
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set removed 0
foreach chain $chains {
    lassign $chain members head_net end_entry invert link_cells
    set order [leaf_order $members]
    if {[llength $order] != [llength $members]} {
        error "chain $index: [llength $order] flops ordered of [llength $members]"
    }

    set previous $head_net
    foreach inst $order {
        set data_in [$inst findITerm SI]
        $data_in disconnect
        $data_in connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The first end cell follows the last flop unless it is the port's own
    # buffer, and legalization puts it nearby.
    set end [$end_entry getInst]
    lassign [[lindex $order end] getLocation] x y
    if {$invert} {
        set end [odb::dbInst_create $block $inverter "scan_order_invert_$index"]
        # The net must not share the inverter's name, since the sign-off
        # netlist reader refuses a cell and a net of one name.
        set net [odb::dbNet_create $block "scan_order_inverted_$index"]
        [$end findITerm A] connect $previous
        [$end findITerm Y] connect $net
        set previous $net
    }
    $end_entry disconnect
    $end_entry connect $previous
    if {![llength [[output_net $end] getBTerms]]} {
        $end setLocation $x $y
        $end setPlacementStatus PLACED
    }

    # Buffers and inverters of the old links that now drive nothing go,
    # from the SI side back towards the flop.
    foreach inst [lreverse $link_cells] {
        set net [output_net $inst]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }

    puts $summary [format "%-6d %7d %13d %13d %14.0f %14.0f" $index [llength $order] \
        [leaf_changes $order] [leaf_changes $members] \
        [expr {[scan_wire $order] / double($dbu)}] [expr {[scan_wire $members] / double($dbu)}]]
    lappend reordered $order
    incr index
}
puts $summary "$removed cells of the old links removed"
close $summary

# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------

# The domain and end cell of each chain stay as stitched, so only the
# first flop of the listing changes.
set listing [open $results/reports/scan_chains.txt]
set rows [lrange [split [string trimright [read $listing] \n] \n] 1 end]
close $listing
if {[llength $rows] != $scan_chains} {
    error "scan_chains.txt lists [llength $rows] chains"
}

set listing [open $results/reports/scan_chains.txt w]
puts $listing [format "%-6s %-14s %7s %-4s  %s" chain domain flops end first]
set order [open $results/reports/scan_order.tsv w]
foreach row $rows members $reordered {
    lassign $row index domain count end_kind
    if {$count != [llength $members]} {
        error "chain $index has [llength $members] flops, the listing $count"
    }
    puts $listing [format "%-6d %-14s %7d %-4s  %s" $index $domain $count $end_kind \
        [[lindex $members 0] getName]]
    set position 0
    foreach inst $members {
        puts $order "$index\t$position\t[expr {$position % 2 ? "inverted" : "true"}]\t[$inst getName]"
        incr position
    }
}
close $listing
close $order
