# ----------------------------------------------------------------------------
# macros.tcl
# Queue macros placed by master and instance name
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_east - $core_west}]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instances of a master under a queue, sorted by name for a repeatable order
proc find_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

lassign [macro_size $data_macro]   data_width   data_height
lassign [macro_size $header_macro] header_width header_height

set tx_data   [find_macros $block $data_macro   $tx_pattern]
set tx_header [find_macros $block $header_macro $tx_pattern]
set rx_data   [find_macros $block $data_macro   $rx_pattern]
set rx_header [find_macros $block $header_macro $rx_pattern]

foreach group {tx_data tx_header rx_data rx_header} {
    if {[llength [set $group]] != 2} {
        error "expected two macros in $group, found [llength [set $group]]: [set $group]"
    }
}

# ----------------------------------------------------------------------------
# Transmit queue
# ----------------------------------------------------------------------------

# Against the north edge right of centre. The data pair faces its channel
# (MY then R0) and the header pair stands east of it, pins facing east to
# the scheduler.
set west  [expr {$core_west + $tx_west * $core_width}]
set south [expr {$core_north - $data_height}]
place_macro -macro_name [lindex $tx_data 0] -location [list $west $south] -orientation MY
place_macro -macro_name [lindex $tx_data 1] \
    -location [list [expr {$west + $data_width + $data_channel}] $south] -orientation R0

set header_west [expr {$west + 2 * $data_width + $data_channel + $macro_gap}]
place_macro -macro_name [lindex $tx_header 0] \
    -location [list $header_west [expr {$core_north - $header_height}]] -orientation MY
place_macro -macro_name [lindex $tx_header 1] \
    -location [list $header_west [expr {$core_north - 2 * $header_height - $macro_gap}]] -orientation MY

# ----------------------------------------------------------------------------
# Receive queue
# ----------------------------------------------------------------------------

# Against the south edge left of centre, mirrored: header pair west of the
# data pair, pins facing west to the rebuilder.
set east  [expr {$core_west + $rx_east * $core_width}]
set west  [expr {$east - 2 * $data_width - $data_channel}]
place_macro -macro_name [lindex $rx_data 0] -location [list $west $core_south] -orientation MY
place_macro -macro_name [lindex $rx_data 1] \
    -location [list [expr {$east - $data_width}] $core_south] -orientation R0

set header_west [expr {$west - $macro_gap - $header_width}]
place_macro -macro_name [lindex $rx_header 0] -location [list $header_west $core_south] -orientation R0
place_macro -macro_name [lindex $rx_header 1] \
    -location [list $header_west [expr {$core_south + $header_height + $macro_gap}]] -orientation R0

# ----------------------------------------------------------------------------
# Report and results
# ----------------------------------------------------------------------------

set listing [open $results/reports/macros.txt w]
foreach name [concat $tx_data $tx_header $rx_data $rx_header] {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts $listing [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    $inst setPlacementStatus FIRM
}
close $listing

write_db  $results/2_2_macros.odb
write_def $results/2_2_macros.def
