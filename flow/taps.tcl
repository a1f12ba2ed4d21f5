# ----------------------------------------------------------------------------
# taps.tcl
# Row cuts around macros and well taps
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_2_macros.odb

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db  $results/2_3_taps.odb
write_def $results/2_3_taps.def
