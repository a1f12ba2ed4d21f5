# ----------------------------------------------------------------------------
# pins.tcl
# Pin placement of release 1.3
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_4_pdn.odb
read_sdc $func_sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release 1.3's places
# ----------------------------------------------------------------------------

# The router top is wired to the pins of release 1.3, so every signal pin
# takes its place from that layout. Release 1.3 made them with edge regions
# by interface (hub streams west, transport east, ring, clocks, resets and
# scan south) and place_pins.
source flow/pin_places.tcl

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "no place for [llength $missing] ports: [lrange $missing 0 9]"
}

write_db  $results/2_5_pins.odb
write_def $results/2_5_pins.def
