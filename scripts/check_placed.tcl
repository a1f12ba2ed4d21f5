# ----------------------------------------------------------------------------
# check_placed.tcl
# Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

# The placed layout (.odb or .def), and the floorplan DEF whose cells give
# the starting utilization
set placed    [from_env CHECK_PLACED    $results/3_3_detail_place.odb]
set floorplan [from_env CHECK_FLOORPLAN $results/2_1_floorplan.def]

if {[file extension $placed] eq ".def"} {
    read_def $placed
} else {
    read_db $placed
}

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc verdict {name ok detail} {
    global failed
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        set failed 1
    }
}

proc microns {box} {
    global dbu
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
         [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

lassign [microns [$block getCoreArea]] core_west core_south core_east core_north
set core_width  [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
set core_middle [expr {($core_west + $core_east) / 2}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set ratio [expr {$core_width / $core_height}]
verdict outline [expr {abs($ratio - $aspect) <= 0.02}] \
    [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $ratio]

# Utilization at the floorplan, from the cells that its DEF lists
set channel [open $floorplan]
set text [read $channel]
close $channel
set area 0.0
foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} \
        [lindex [regexp -inline {COMPONENTS.*?END COMPONENTS} $text] 0]] {
    set cell [$db findMaster $master]
    set area [expr {$area + [$cell getWidth] * [$cell getHeight] / $dbu / $dbu}]
}
set start [expr {$area / ($core_width * $core_height)}]

# The starting utilization fixed the outline at RTL freeze. A later netlist
# keeps the frozen rows and sites, so its utilization can only be higher.
set row_site [[lindex [$block getRows] 0] getSite]
set frozen_width  [expr {$core_sites * [$row_site getWidth] / $dbu}]
set frozen_height [expr {$core_rows * [$row_site getHeight] / $dbu}]
verdict frozen_outline [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
    [format "core %.3f x %.3f um against %d sites by %d rows" $core_width $core_height $core_sites $core_rows]
verdict utilization [expr {$start >= $utilization - 0.01}] \
    [format "%.1f %% at the floorplan, from %.0f %% at RTL freeze" [expr {100 * $start}] [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"

set wrong {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
verdict macro_orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "R0 and MY only"}]

# Each data pair faces its channel, MY to the west and R0 to the east, and
# stands against its edge on its side of the centre.
proc queue_macros {master pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [lindex [microns [$inst getBBox]] 0] $inst]
        }
    }
    lmap item [lsort -real -index 0 $found] { lindex $item 1 }
}

foreach {queue pattern edge} [list tx $tx_pattern north rx $rx_pattern south] {
    set pair   [queue_macros $data_macro $pattern]
    set header [queue_macros $header_macro $pattern]
    if {[llength $pair] != 2 || [llength $header] != 2} {
        verdict ${queue}_queue 0 "[llength $pair] data and [llength $header] header macros"
        continue
    }
    lassign $pair west east
    lassign [microns [$west getBBox]] west_x0 west_y0 west_x1 west_y1
    lassign [microns [$east getBBox]] east_x0 east_y0 east_x1 east_y1
    set channel_width [expr {$east_x0 - $west_x1}]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
    if {$edge eq "north"} {
        set flush [expr {abs($west_y1 - $core_north) < 0.3 && abs($east_y1 - $core_north) < 0.3}]
        set side  [expr {$west_x0 >= $core_middle}]
        set header_side [expr {[lindex [microns [[lindex $header 0] getBBox]] 0] > $east_x1}]
        set header_face MY
    } else {
        set flush [expr {abs($west_y0 - $core_south) < 0.3 && abs($east_y0 - $core_south) < 0.3}]
        set side  [expr {$east_x1 <= $core_middle}]
        set header_side [expr {[lindex [microns [[lindex $header 0] getBBox]] 2] < $west_x0}]
        set header_face R0
    }
    set header_ok [expr {$header_side && [[lindex $header 0] getOrient] eq $header_face
                         && [[lindex $header 1] getOrient] eq $header_face}]
    verdict ${queue}_data_pair [expr {$facing && abs($channel_width - $data_channel) < 0.1 && $flush && $side}] \
        [format "%s %s, channel %.2f um, %s edge" [$west getOrient] [$east getOrient] $channel_width $edge]
    verdict ${queue}_header_pair $header_ok "[[lindex $header 0] getOrient] beside the data pair"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row and no standard cell may reach into a macro's halo.
set zones {}
foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                        [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}] [$inst getName]]
}
proc intrudes {box} {
    global zones
    lassign $box x0 y0 x1 y1
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1 name
        if {$x0 < $zx1 && $x1 > $zx0 && $y0 < $zy1 && $y1 > $zy0} {
            return $name
        }
    }
    return ""
}

set intruders {}
foreach row [$block getRows] {
    set macro [intrudes [microns [$row getBBox]]]
    if {$macro ne ""} {
        lappend intruders "row [$row getName] at $macro"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set macro [intrudes [microns [$inst getBBox]]]
    if {$macro ne ""} {
        lappend intruders "[$inst getName] at $macro"
    }
}
verdict macro_halo [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "$macro_halo um clear"}]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

lassign [microns [$block getDieArea]] die_west die_south die_east die_north
set die_middle [expr {($die_south + $die_north) / 2}]
set top_signal [lindex [split $signal_layers -] 1]
set top_level  [[[$db getTech] findLayer $top_signal] getRoutingLevel]

set misplaced {}
set layers {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                if {[$layer getName] ne $pin_layer} {
                    lappend layers "$name on [$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend layers "$name on [$layer getName]"
            }
            lassign [microns $box] x0 y0 x1 y1
            set y [expr {($y0 + $y1) / 2}]
            switch -glob -- $name {
                hub_in_*  { set ok [expr {$x0 <= $die_west + 0.01 && $y >= $die_middle}] }
                hub_out_* { set ok [expr {$x0 <= $die_west + 0.01 && $y < $die_middle}] }
                tun_out_* { set ok [expr {$x1 >= $die_east - 0.01 && $y >= $die_middle}] }
                tun_in_*  { set ok [expr {$x1 >= $die_east - 0.01 && $y < $die_middle}] }
                default   { set ok [expr {$y0 <= $die_south + 0.01}] }
            }
            if {!$ok} {
                lappend misplaced [format "%s at (%.2f, %.2f)" $name $x0 $y0]
            }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] off their side, first [lindex $misplaced 0]" : "every pin on its side"}]

set low_signal [lindex [split $signal_layers -] 0]
set range_ok [expr {[[[$db getTech] findLayer $low_signal] getRoutingLevel] >= 1 && $top_level <= 7}]
verdict layers [expr {$range_ok && ![llength $layers]}] \
    [expr {[llength $layers] ? [join [lrange $layers 0 2] ", "] : "signals $signal_layers, supply pins on $pin_layer"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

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

# Clock port of a register through buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[single_input $cell]} {
            foreach term [$cell getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
        } else {
            break
        }
    }
    return none
}

# The next scan input, or the scan output port, that a net reaches through
# buffers and inverters: {kind name inversions}
proc follow {net} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 16} {incr depth} {
        set further {}
        foreach item $front {
            lassign $item net inverted
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[string match "$::scan_out*" [$port getName]]} {
                    return [list port [$port getName] $inverted]
                }
            }
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$term getMTerm] getName] eq "SI"} {
                    return [list flop [$inst getName] $inverted]
                }
                if {[single_input $inst]} {
                    set flip [string match INV* [[$inst getMaster] getName]]
                    lappend further [list [output_net $inst] [expr {$inverted + $flip}]]
                }
            }
        }
        set front $further
    }
    return [list none "" 0]
}

# Spare flops stay off the chains.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match "${spare_prefix}*" [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

set chains {}
set problems {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "$scan_in\[$index\]"]
    if {$port eq "NULL"} {
        lappend problems "no $scan_in\[$index\]"
        continue
    }
    set step [follow [$port getNet]]
    set members {}
    set inversions [lindex $step 2]
    while {[lindex $step 0] eq "flop" && [llength $members] <= [dict size $scan_flops]} {
        set name [lindex $step 1]
        lappend members $name
        dict incr scan_flops $name
        set step [follow [[[$block findInst $name] findITerm QN] getNet]]
        incr inversions [expr {1 + [lindex $step 2]}]
    }
    if {[lindex $step 0] ne "port" || [lindex $step 1] ne "$scan_out\[$index\]"} {
        lappend problems "chain $index ends at [lindex $step 0] [lindex $step 1]"
    }
    if {$inversions % 2} {
        lappend problems "chain $index inverts"
    }
    set domains [lsort -unique [lmap name $members { clock_port [$block findInst $name] }]]
    if {[llength $domains] != 1} {
        lappend problems "chain $index spans clocks $domains"
    }
    set last [lindex $members end]
    if {[string match $sync_first $last]} {
        lappend problems "chain $index ends on $last"
    }
    foreach name $members {
        if {[string match $reset_sync $name] || [string match "${spare_prefix}*" $name]} {
            lappend problems "chain $index holds $name"
        }
    }
    lappend chains [list $index [lindex $domains 0] [llength $members]]
}

dict for {name count} $scan_flops {
    if {$count != 1} {
        lappend problems "$name is on $count chains"
        break
    }
}
verdict scan_chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 2] "; "] : "$scan_chains chains, [dict size $scan_flops] flops, none inverting"}]

# Lengths within a domain differ by at most a synchronizer, and each further
# chain sits where it shortens the longest chain most.
set sizes {}
set counts {}
set lengths {}
foreach chain $chains {
    lassign $chain index domain length
    dict incr sizes $domain $length
    dict incr counts $domain
    dict lappend lengths $domain $length
}
set balanced 1
set detail {}
dict for {domain list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > 2} {
        set balanced 0
    }
    lappend detail "$domain [dict get $counts $domain] x [tcl::mathfunc::min {*}$list]-[tcl::mathfunc::max {*}$list]"
}
dict for {domain count} $counts {
    set each [expr {double([dict get $sizes $domain]) / $count}]
    dict for {other number} $counts {
        if {$other ne $domain && $number > 1
            && double([dict get $sizes $other]) / ($number - 1) < $each} {
            set balanced 0
        }
    }
}
verdict scan_balance $balanced [join $detail ", "]

puts [expr {$failed ? "CHECK FAIL" : "CHECK PASS"}]
exit $failed
