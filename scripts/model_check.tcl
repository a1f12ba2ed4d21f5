# ----------------------------------------------------------------------------
# model_check.tcl
# Port timing of the routed block or its model
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
set_thread_count [from_env NUM_CORES $threads]

if {[llength $corners] != 1} {
    error "model_check.tcl needs one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]
set side   [from_env MODEL_CHECK_SIDE block]
set views  [from_env VIEWS_RESULTS build/views]
set work   [from_env MODEL_CHECK_WORK build/model_check]
file mkdir $work

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The model's check arcs carry the block's derates, and its clock-to-output
# arcs carry none, so the shell keeps the global derates for those. The
# derates on the macros name cells inside the model and are left out.
if {$side eq "block"} {
    read_verilog $results/6_final.v
    link_design u3ta
    set dropped {{set_driving_cell\s}}
} elseif {$side eq "model"} {
    read_lef $views/u3ta.lef
    read_liberty -corner $corner $views/u3ta_$corner.lib
    read_verilog $work/u3ta_shell.v
    link_design u3ta_shell
    set dropped {{set_driving_cell\s} {set_timing_derate\s.*\[get_}}
} else {
    error "MODEL_CHECK_SIDE is block or model, not '$side'"
}

set channel [open $func_sdc]
set lines   [split [read $channel] "\n"]
close $channel
set check_sdc $work/func_${side}_$corner.sdc
set channel [open $check_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines "^\\s*([join $dropped |])"] "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
if {$side eq "block"} {
    read_spef $results/6_final.spef
}

# ----------------------------------------------------------------------------
# Port clocks of the shell
# ----------------------------------------------------------------------------

# The scan ports take their clock from the chain's registers, which the shell
# cannot see, so every clocked port gets the clock that the block gave it.
if {$side eq "model"} {
    set channel [open $work/block_$corner.tsv]
    gets $channel
    while {[gets $channel row] >= 0} {
        lassign [split $row "\t"] name direction clock
        if {$clock eq "-"} continue
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $name]
        } else {
            set_output_delay 0 -clock $clock [get_ports $name]
        }
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Requirements at the ports
# ----------------------------------------------------------------------------

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Clock latency at the capturing register. Path delays that ignore it still
# have a register behind them, and the model counts its latency.
proc capture_latency {end check} {
    if {![$end is_path_delay]} {
        return [$end target_clk_delay]
    }
    set clock_path [$end target_clk_path]
    if {$clock_path eq "NULL"} {
        return 0.0
    }
    set property [expr {$check eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]
    return [expr {[get_property [$clock_path pin] $property] * 1e-12}]
}

# Register behind a port and the midway of its early and late clock arrival
proc port_register {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL"} {
        return {- -}
    }
    foreach clock_pin [get_pins -of_objects $instance] {
        if {[get_property $clock_pin is_register_clock]} {
            set early [get_property $clock_pin arrival_min_rise]
            set late  [get_property $clock_pin arrival_max_rise]
            return [list [get_full_name $instance] [format %.2f [expr {($early + $late) / 2}]]]
        }
    }
    return {- -}
}

# Setup and hold relative to the clock pin, as a model arc gives them:
# delay from the port, less the capture latency, plus the register's margin.
# Rising and falling data are kept apart, as the model's tables are.
proc input_timing {port} {
    set clock -
    set register {- -}
    set result {}
    foreach check {max min} {
        foreach edge {rise fall} {
            set worst -
            foreach end [find_timing_paths -${edge}_from $port -path_delay $check \
                             -group_path_count 1000 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_path_delay]} continue
                set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [capture_latency $end $check]
                if {$check eq "max"} {
                    set value [expr {$delay - $latency + [$end margin]}]
                } else {
                    set value [expr {$latency + [$end margin] - $delay}]
                }
                if {$worst eq "-" || $value > $worst} {
                    set worst $value
                }
                if {$clock eq "-" && [$end source_clk] ne "NULL"} {
                    set clock [get_name [$end source_clk]]
                    set register [port_register [$end pin]]
                }
            }
            lappend result [expr {$worst eq "-" ? "-" : [ps $worst]}]
        }
    }
    return [list $clock {*}$result - - - - {*}$register]
}

# Largest and smallest arrival at the port after the launching edge
proc output_timing {port} {
    set clock -
    set register {- -}
    set result {}
    foreach check {max min} {
        foreach edge {rise fall} {
            set worst -
            foreach end [find_timing_paths -${edge}_to $port -path_delay $check -group_path_count 10] {
                if {![$end is_output_delay]} continue
                set launch 0.0
                if {[$end source_clk] ne "NULL"} {
                    set launch [lindex [[$end source_clk] waveform] 0]
                    set clock [get_name [$end source_clk]]
                }
                if {[lindex $register 0] eq "-"} {
                    set register [port_register [[[$end path] start_path] pin]]
                }
                set value [expr {[$end data_arrival_time] - $launch}]
                if {$worst eq "-" || ($check eq "max" ? $value > $worst : $value < $worst)} {
                    set worst $value
                }
            }
            lappend result [expr {$worst eq "-" ? "-" : [ps $worst]}]
        }
    }
    return [list $clock - - - - {*}$result {*}$register]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]

# Reconvergence credit is turned off, so that the path found at an output is
# its latest or earliest arrival. The credit depends on how far the launching
# register's clock branch runs with the reference pin of the output delays,
# so with it the worst slack can come from an earlier path. The top sees no
# such credit, and the check arcs do not use it.
sta::set_crpr_enabled 0

set channel [open $work/${side}_$corner.tsv w]
puts $channel [join {port direction clock setup_rise setup_fall hold_rise hold_fall
                      output_max_rise output_max_fall output_min_rise output_min_fall
                      register register_clock} "\t"]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set row [input_timing $port]
    } else {
        set row [output_timing $port]
    }
    puts $channel [join [list $name $direction {*}$row] "\t"]
}
close $channel
puts "model_check: $side at $corner written to $work/${side}_$corner.tsv"
