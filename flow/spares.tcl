# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups fixed in free rows
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/4_2_shift_hold.odb

set started [clock seconds]
set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set spare_pattern "${spare_prefix}*"
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]]} {
        error "the netlist already holds [$inst getName]"
    }
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

set columns     [expr {max(1, round(double($core_x1 - $core_x0) / $dbu / $spare_pitch))}]
set tile_rows   [expr {max(1, round(double($core_y1 - $core_y0) / $dbu / $spare_pitch))}]
set tile_width  [expr {double($core_x1 - $core_x0) / $columns}]
set tile_height [expr {double($core_y1 - $core_y0) / $tile_rows}]

proc add_to {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

proc tile_of {x y} {
    global core_x0 core_y0 tile_width tile_height columns tile_rows
    set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
    set row    [expr {min($tile_rows - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
    list $column $row
}

# ----------------------------------------------------------------------------
# Logic density
# ----------------------------------------------------------------------------

# The groups go in after the clock tree and its repair, into the rows that
# the timing-driven placement left free, so neither the placement of the
# logic nor the tree sees them. Their sites follow the placed logic.
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    set box  [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area]
    set logic_area [expr {$logic_area + $area}]
}
if {![llength $logic]} {
    error "no placed logic in $results/4_2_shift_hold.odb"
}

set tile_logic [dict create]
set tile_cells [dict create]
foreach item $logic {
    lassign $item x y area
    add_to tile_logic [tile_of $x $y] $area
    dict lappend tile_cells [tile_of $x $y] $item
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Rows are already cut around the macros and their halos. Every placed
# cell, the root clock gates, clock buffers, taps and end caps included, is
# taken out of them. The supply straps start on M5 and the macro pin
# keep-outs are on M5, so neither limits the rows.
set row_site   [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each row segment: {y x0 x1 orient free}, with free a list of {from to}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0  [$box yMin]
    set y1  [$box yMax]
    set cuts {}
    foreach item $taken {
        lassign $item tx0 ty0 tx1 ty1
        if {$ty1 <= $y0 || $ty0 >= $y1 || $tx1 <= [$box xMin] || $tx0 >= [$box xMax]} continue
        lappend cuts [list $tx0 $tx1]
    }
    set free {}
    set from [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut0 cut1
        if {$cut0 > $from} {
            lappend free [list $from $cut0]
        }
        set from [expr {max($from, $cut1)}]
    }
    if {$from < [$box xMax]} {
        lappend free [list $from [$box xMax]]
    }
    lappend segments [list $y0 [$box xMin] [$box xMax] [$row getOrient] $free]
}
set segments [lsort -integer -index 0 [lsort -integer -index 1 $segments]]

set tile_free [dict create]
foreach segment $segments {
    lassign $segment y0 _ _ _ free
    foreach interval $free {
        lassign $interval from to
        for {set column 0} {$column < $columns} {incr column} {
            set left  [expr {max($from, $core_x0 + $column * $tile_width)}]
            set right [expr {min($to, $core_x0 + ($column + 1) * $tile_width)}]
            if {$right <= $left} continue
            set key [list $column [lindex [tile_of $left [expr {$y0 + $row_height / 2}]] 1]]
            add_to tile_free $key [expr {double($right - $left) * $row_height / $dbu / $dbu}]
        }
    }
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# Each tile with free rows gets one group for every spare_quota of placed
# logic, and at least one. A tile of n groups is split into k by k parts,
# k the ceiling of the root of n, and its groups stand at the centres of the
# n parts that hold the most logic.
set targets {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set key [list $column $row]
        if {![dict exists $tile_free $key] || [dict get $tile_free $key] < 1.0} continue
        set area   [expr {[dict exists $tile_logic $key] ? [dict get $tile_logic $key] : 0.0}]
        set count  [expr {max(1, int(ceil($area / $spare_quota)))}]
        set split  [expr {int(ceil(sqrt($count)))}]
        set part_w [expr {$tile_width / $split}]
        set part_h [expr {$tile_height / $split}]
        set tile_x [expr {$core_x0 + $column * $tile_width}]
        set tile_y [expr {$core_y0 + $row * $tile_height}]

        set parts {}
        for {set index 0} {$index < $split * $split} {incr index} {
            lappend parts 0.0
        }
        foreach item [expr {[dict exists $tile_cells $key] ? [dict get $tile_cells $key] : {}}] {
            lassign $item x y cell_area
            set part [expr {min($split - 1, int(($y - $tile_y) / $part_h)) * $split
                            + min($split - 1, int(($x - $tile_x) / $part_w))}]
            lset parts $part [expr {[lindex $parts $part] + $cell_area}]
        }
        set ranked {}
        for {set index 0} {$index < $split * $split} {incr index} {
            lappend ranked [list $index [lindex $parts $index]]
        }
        set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 $count-1]
        foreach part [lsort -integer [lmap item $ranked {lindex $item 0}]] {
            set x [expr {round($tile_x + ($part % $split + 0.5) * $part_w)}]
            set y [expr {round($tile_y + ($part / $split + 0.5) * $part_h)}]
            lappend targets [list $key $area $count $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Free site nearest to a point, by the Manhattan distance of the cell
# centre, searched in rows ever further away: {segment index x}
proc nearest_site {width x y} {
    global segments site_width row_height dbu

    for {set reach [expr {3 * $dbu}]} {$reach < 400 * $dbu} {set reach [expr {$reach * 2}]} {
        set best {}
        set best_distance -1
        set index 0
        foreach segment $segments {
            lassign $segment y0 row_x0 _ _ free
            set dy [expr {abs($y0 + $row_height / 2 - $y)}]
            if {$dy > $reach} {
                incr index
                continue
            }
            foreach interval $free {
                lassign $interval from to
                if {$to - $from < $width} continue
                set left [expr {min(max($x - $width / 2, $from), $to - $width)}]
                set left [expr {$row_x0 + ($left - $row_x0) / $site_width * $site_width}]
                if {$left < $from} {
                    incr left $site_width
                }
                if {$left + $width > $to} continue
                set distance [expr {abs($left + $width / 2 - $x) + $dy}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $index $left]
                    set best_distance $distance
                }
            }
            incr index
        }
        if {[llength $best]} {
            return $best
        }
    }
    error "no free site for a spare cell near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
}

proc take_site {index left width} {
    global segments

    set segment [lindex $segments $index]
    set free {}
    foreach interval [lindex $segment 4] {
        lassign $interval from to
        if {$left >= $from && $left + $width <= $to} {
            if {$left > $from} {
                lappend free [list $from $left]
            }
            if {$left + $width < $to} {
                lappend free [list [expr {$left + $width}] $to]
            }
        } else {
            lappend free $interval
        }
    }
    lset segments $index 4 $free
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc pins_of {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

set kinds {}
set inputs_per_group 0
foreach entry $spare_group {
    lassign $entry kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no spare master $master_name"
    }
    lappend kinds [list $kind $master $count]
    incr inputs_per_group [expr {$count * [llength [pins_of $master INPUT]]}]
}
set tie_master [$db findMaster $spare_tie]
set tie_output [lindex [pins_of $tie_master OUTPUT] 0]
set ties_per_group [expr {($inputs_per_group + $spare_fanout - 1) / $spare_fanout}]

set placed_by_kind [dict create]
set group 0
set listing_rows {}
foreach target $targets {
    lassign $target key area groups_in_tile x y
    set label [format %02d $group]

    set cells {}
    foreach kind $kinds {
        lassign $kind name master count
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list "$spare_prefix${label}_${name}_$index" $master $name]
        }
    }
    for {set index 0} {$index < $ties_per_group} {incr index} {
        lappend cells [list "$spare_prefix${label}_tie_$index" $tie_master tie]
    }

    # Cells take the nearest free sites in the order of the group, so the
    # flops stand closest to the centre.
    set sx 0.0
    set sy 0.0
    foreach cell $cells {
        lassign $cell name master kind
        set width [$master getWidth]
        lassign [nearest_site $width $x $y] index left
        take_site $index $left $width
        set segment [lindex $segments $index]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [lindex $segment 3]
        $inst setLocation $left [lindex $segment 0]
        $inst setPlacementStatus LOCKED
        dict incr placed_by_kind $kind
        set sx [expr {$sx + $left + $width / 2.0}]
        set sy [expr {$sy + [lindex $segment 0] + $row_height / 2.0}]
    }

    # Inputs are shared out over the ties in cell order.
    set ties {}
    for {set index 0} {$index < $ties_per_group} {incr index} {
        set net [odb::dbNet_create $block "$spare_prefix${label}_low_$index"]
        [[$block findInst "$spare_prefix${label}_tie_$index"] findITerm $tie_output] connect $net
        lappend ties $net
    }
    set pin 0
    foreach cell $cells {
        lassign $cell name master kind
        if {$kind eq "tie"} continue
        set inst [$block findInst $name]
        foreach term_name [pins_of $master INPUT] {
            [$inst findITerm $term_name] connect [lindex $ties [expr {$pin / $spare_fanout}]]
            incr pin
        }
    }

    # Repair after routing may neither remove nor resize a spare or a tie.
    foreach cell $cells {
        lassign $cell name master kind
        [$block findInst $name] setDoNotTouch 1
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }

    lappend listing_rows [format "%-6s %6d %6d %9.1f %5d %9.1f %9.1f" $label {*}$key $area $groups_in_tile \
        [expr {$sx / [llength $cells] / $dbu}] [expr {$sy / [llength $cells] / $dbu}]]
    incr group
}

global_connect

# ----------------------------------------------------------------------------
# Report and results
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match $spare_pattern [$inst getName]]} continue
    if {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set listing [open $results/reports/spares.txt w]
puts $listing [format "%-28s %9d x %d of %.2f x %.2f um" "tiles" $columns $tile_rows \
    [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}]]
puts $listing [format "%-28s %9d" "groups" $group]
puts $listing [format "%-28s %9.1f um2" "placed logic" $logic_area]
puts $listing ""
puts $listing [format "%-8s %-24s %7s %12s" type master cells "area (um2)"]
set spare_area 0.0
set spare_cells 0
foreach kind [concat $kinds [list [list tie $tie_master 0 0]]] {
    lassign $kind name master
    set placed [dict get $placed_by_kind $name]
    set area [expr {$placed * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells $placed
    puts $listing [format "%-8s %-24s %7d %12.2f" $name [$master getName] $placed $area]
}
puts $listing [format "%-8s %-24s %7d %12.2f" total "" $spare_cells $spare_area]
puts $listing ""
puts $listing [format "%-28s %9.1f um2" "standard cells, no spares" $cell_area]
puts $listing [format "%-28s %9.2f %%" "spare share" [expr {100.0 * $spare_area / $cell_area}]]
puts $listing [format "%-28s %9d" "ties per group" $ties_per_group]
puts $listing [format "%-28s %9d s" "run time" [expr {[clock seconds] - $started}]]
puts $listing ""
puts $listing [format "%-6s %6s %6s %9s %5s %9s %9s" group column row logic count x y]
foreach line $listing_rows {
    puts $listing $line
}
close $listing

check_placement -verbose -report_file_name $results/reports/check_spares.txt

write_db  $results/4_3_spares.odb
write_def $results/4_3_spares.def
