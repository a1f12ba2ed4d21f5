# ----------------------------------------------------------------------------
# pdn.tcl
# Rails, straps and top mesh of the block
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_3_taps.odb

foreach {layer resistance} $mesh_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer

foreach layer $rails {
    add_pdn_stripe -grid core -layer $layer -width $rail_width -followpins
}

foreach strap [concat $core_straps $mesh_straps] {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [dict get $cut_pitch M5]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros take their supply on M4. Denser M5 straps over them drop onto
# those pins and rise straight to the mesh, so that the narrow register
# files meet it too.
define_pdn_grid -name macros -macro -cells [list $data_macro $header_macro] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
foreach strap $macro_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid macros -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch [dict get $cut_pitch M5]

pdngen

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $results/2_4_pdn.odb
write_def $results/2_4_pdn.def
