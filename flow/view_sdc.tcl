# ----------------------------------------------------------------------------
# view_sdc.tcl
# Block constraints of one mode and corner for the top
# ----------------------------------------------------------------------------

# The block's SDC gives its port delays against the clock arrival at a port
# register, which the top cannot see. Each delay is written here as a plain
# value against the clock pin, with that register's arrival at this corner
# added, so the stage runs once for each mode and corner.

source flow/tech.tcl
source flow/settings.tcl

# The flow's settings pin its own thread count, which a shared machine may
# not allow.
set_thread_count [from_env NUM_CORES $threads]

if {[llength $corners] != 1} {
    error "view_sdc.tcl needs one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]
set mode   [from_env VIEW_MODE func]
set views  [from_env VIEWS_RESULTS build/views]
set work   [from_env VIEWS_WORK ${views}_work]
file mkdir $views $work

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set referenced $work/${mode}_$corner.sdc
write_sdc -digits 3 $referenced

# ----------------------------------------------------------------------------
# Port delays against the clock pin
# ----------------------------------------------------------------------------

# OpenSTA launches an input from the late arrival of its reference register
# for setup and the early one for hold. An output is captured the other way
# round, and its delay counts back from the capture edge.
proc resolve {command value side pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set launch [expr {$side eq "-max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
        return [format %.3f [expr {$value + $launch}]]
    }
    set capture [expr {$side eq "-max" ? $early : $late}]
    return [format %.3f [expr {$value - $capture}]]
}

set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{(.*)\}\] (\[get_ports .*)$}
set channel [open $referenced]
set lines   [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set resolved {}
set count 0
foreach line $lines {
    if {![regexp $pattern $line -> command value options pin_name ports]} {
        lappend resolved $line
        continue
    }
    set pin [get_pins $pin_name]
    set sides [regexp -all -inline -- {-min|-max} $options]
    if {![llength $sides]} {
        set sides {-min -max}
        set options "$options -add_delay"
    }
    set options [string trim [regsub -all -- {\s*-m(in|ax)\M} $options ""]]
    foreach side $sides {
        lappend resolved "$command [resolve $command $value $side $pin] $options $side $ports"
        incr count
    }
}

set channel [open $views/u3ta_${mode}_$corner.sdc w]
puts $channel "# Port delays at corner $corner, against the ideal edge at the clock pin"
puts $channel [join $resolved "\n"]
close $channel
puts "view_sdc: $count port delays resolved for $mode at $corner"
