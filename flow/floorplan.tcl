# ----------------------------------------------------------------------------
# floorplan.tcl
# Core outline from the synthesized area
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_verilog $netlist
link_design $design
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} break
}
set site_width  [expr {double([$row_site getWidth]) / $dbu}]
set row_height  [expr {double([$row_site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set free_rows   [expr {int(round(sqrt($core_target / $aspect) / $row_height))}]
set free_sites  [expr {int(round($free_rows * $row_height * $aspect / $site_width))}]

# The frozen outline stands in place of the one computed from this netlist.
set rows        $core_rows
set sites       $core_sites
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin_x    [expr {round($core_margin / $site_width) * $site_width}]
set margin_y    [expr {round($core_margin / $row_height) * $row_height}]
set core_box    [list $margin_x $margin_y \
                     [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box     [list 0 0 \
                     [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Report and results
# ----------------------------------------------------------------------------

set listing [open $results/reports/floorplan.txt w]
puts $listing [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $listing [format "%-22s %10.1f um2" "macros" $macro_area]
puts $listing [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $listing [format "%-22s %10.3f" "aspect" [expr {$core_width / $core_height}]]
puts $listing [format "%-22s %10.1f %%" "utilization" \
                 [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $listing [format "%-22s %10.3f x %.3f um" "core from this netlist" \
                 [expr {$free_sites * $site_width}] [expr {$free_rows * $row_height}]]
close $listing

write_db  $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
