# ----------------------------------------------------------------------------
# pin_keepouts.tcl
# M5 keep-outs along macro pin edges
# ----------------------------------------------------------------------------

# Many macro pins end 24 nm short of one of the macro's own M4 supply
# strips. A via from M5 onto such a pin needs an M4 patch that breaks
# spacing to the strip, which left 888 markers at the register files. A
# keep-out on M5 along each pin edge makes the router enter every pin
# straight on M4. Each routing step adds them and removes them after.
proc add_pin_keepouts {} {
    global pin_keepout pin_keepout_layer

    set block    [ord::get_db_block]
    lassign $pin_keepout outside inside
    set dbu      [$block getDbUnitsPerMicron]
    set outside  [expr {round($outside * $dbu)}]
    set inside   [expr {round($inside * $dbu)}]
    set layer    [[ord::get_db_tech] findLayer $pin_keepout_layer]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            if {[$term getSigType] eq "SIGNAL"} break
        }
        set pin [$term getBBox]
        set gaps [dict create \
            west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        switch $edge {
            west  { set strip [list [expr {[$box xMin] - $outside}] [$box yMin] [expr {[$box xMin] + $inside}] [$box yMax]] }
            east  { set strip [list [expr {[$box xMax] - $inside}] [$box yMin] [expr {[$box xMax] + $outside}] [$box yMax]] }
            south { set strip [list [$box xMin] [expr {[$box yMin] - $outside}] [$box xMax] [expr {[$box yMin] + $inside}]] }
            north { set strip [list [$box xMin] [expr {[$box yMax] - $inside}] [$box xMax] [expr {[$box yMax] + $outside}]] }
        }
        lappend keepouts [odb::dbObstruction_create $block $layer {*}$strip]
    }
    return $keepouts
}

proc remove_pin_keepouts {keepouts} {
    foreach keepout $keepouts {
        odb::dbObstruction_destroy $keepout
    }
}
