# ----------------------------------------------------------------------------
# clock_skew.tcl
# Spread of core_clk arrival over its sinks
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

set database [from_env SKEW_DB ""]
set spef     [from_env SKEW_SPEF ""]
set clock    core_clk
set corner   [lindex $corners 0]

if {![file exists $database]} {
    puts "SKEW ERROR no database '$database'"
    exit 1
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc $func_sdc

# A routed database is extracted, a placed one estimated.
set routed [expr {[[[ord::get_db_block] findNet $clock] getWire] ne "NULL"}]
if {$spef ne ""} {
    read_spef $spef
} elseif {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

# The register files' read and write clocks are not register clock pins to
# the timer, so every macro pin that the clock reaches is taken as well.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq $clock} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Every sink takes its late rise arrival, so the spread carries the SDC's
# late derate alone and no early against late mix.
set earliest ""
set latest   ""
set unclocked {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
}

if {[llength $unclocked] || $earliest eq ""} {
    puts "SKEW ERROR [llength $unclocked] of [dict size $sinks] sinks have no $clock arrival, first [lindex $unclocked 0]"
    exit 1
}

lassign $earliest low low_pin
lassign $latest high high_pin
set source [expr {$spef ne "" ? "SPEF" : ($routed ? "extracted" : "estimated")}]
puts [format "SKEW %s sinks %d spread %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s, %s" \
    $corner [dict size $sinks] [expr {$high - $low}] $low $low_pin $high $high_pin $source]
