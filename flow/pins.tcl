# ----------------------------------------------------------------------------
# pins.tcl
# Pin placement by interface and edge
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_4_pdn.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_west  [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set middle     [expr {$die_height / 2}]

proc ports {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# ----------------------------------------------------------------------------
# West edge, hub streams
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports hub_in_*]  -region left:$middle-$die_height
set_io_pin_constraint -pin_names [ports hub_out_*] -region left:0-$middle

# ----------------------------------------------------------------------------
# East edge, transport streams
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports tun_out_*] -region right:$middle-$die_height
set_io_pin_constraint -pin_names [ports tun_in_*]  -region right:0-$middle

# ----------------------------------------------------------------------------
# South edge, ring, clocks, resets and scan
# ----------------------------------------------------------------------------

# Between the receive queue and the east part of the edge, below the ring
# station and the bridge
set south_from [expr {$core_west + $rx_east * $core_width + $macro_halo}]
set south_to   [expr {$core_west + $south_east * $core_width}]
set south      [ports {ring_* core_clk core_rst_n scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:$south_from-$south_to

# ----------------------------------------------------------------------------
# Placement and results
# ----------------------------------------------------------------------------

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2

write_db  $results/2_5_pins.odb
write_def $results/2_5_pins.def
