# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of u3ta
# ----------------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is high while shifting, so every scan flop takes SI and every clock
# gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports -filter "direction == output" {hub_* ring_out_* scan_out*}]
set_load 8 [get_ports -filter "direction == output" tun_*]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. The functional
# ports keep their budgets, so that their registers stay timed in this mode.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Hub streams
set hub_inputs  [get_ports -filter "direction == input"  hub_*]
set hub_outputs [get_ports -filter "direction == output" hub_*]
set_input_delay  {*}$core_outside -max 380 $hub_inputs
set_input_delay  {*}$core_outside -min 0   $hub_inputs
set_output_delay {*}$core_outside -max 380 $hub_outputs
set_output_delay {*}$core_outside -min 0   $hub_outputs

# Transport streams
set tun_inputs  [get_ports -filter "direction == input"  tun_*]
set tun_outputs [get_ports -filter "direction == output" tun_*]
set_input_delay  {*}$core_outside -max 500 $tun_inputs
set_input_delay  {*}$core_outside -min 0   $tun_inputs
set_output_delay {*}$core_outside -max 500 $tun_outputs
set_output_delay {*}$core_outside -min 0   $tun_outputs

# Register ring
set_input_delay  {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0    [get_ports ring_out_*]

# Scan chains
# Chains are stitched after placement and each stays in one clock domain, so
# a scan port takes the clock of the register that it reaches through buffers.
# Before stitching it reaches none and is timed against core_clk.
proc chain_domain {port domain} {
    set forward [expr {[get_property $port direction] eq "input"}]
    set nets [get_nets [get_full_name $port]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach pin [get_pins -of_objects $nets] {
            if {([get_property $pin direction] eq "input") != $forward} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $domain $name]} {
                return [dict get $domain $name]
            }
            if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
                set side [expr {$forward ? "output" : "input"}]
                lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $side"]]
            }
        }
        set nets $next
    }
    return core
}

set register_domain {}
foreach cell [all_registers -cells] {
    dict set register_domain [get_full_name $cell] core
}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set register_domain [get_full_name $cell] ring
}

# Scan pins take 40% of the shift period on each side.
set scan_budget {core 4000 ring 4000}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set domain  [chain_domain $port $register_domain]
    set outside [set ${domain}_outside]
    set budget  [dict get $scan_budget $domain]
    if {[get_property $port direction] eq "input"} {
        set_input_delay  {*}$outside -max $budget $port
        set_input_delay  {*}$outside -min 0       $port
    } else {
        set_output_delay {*}$outside -max $budget $port
        set_output_delay {*}$outside -min 0       $port
    }
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the reset
# synchronizers, so the raw reset keeps the functional bound and has no hold
# check.
set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n ring_rst_n}]
# Released by two flops of the destination clock, so hold is not timed.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# core_clk and ring_clk stay asynchronous while shifting, and meet only in the
# register bridge. Each crossing is bounded to one period of the receiving
# clock, as in func.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core, within one core period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them is not timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
