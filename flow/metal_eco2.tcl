# ----------------------------------------------------------------------------
# metal_eco2.tcl
# Metal-only change and the paths of its ports
# ----------------------------------------------------------------------------

# metal_eco.tcl does the edit, the routing and the results. Its margin
# check may stop it, so the port paths are reported either way.
set failed [catch {source flow/metal_eco.tcl} message]

set eco_ports    [from_env ECO_PORTS {}]
set port_budget  [from_env ECO_PORT_BUDGET 500]
set port_reports $eco_results/reports/metal_eco_ports.txt
# The port's slack is read at its driver pin, as the slack listing does.
# The budget is the SDC's output delay, so a positive setup slack keeps it.
set listing [open $port_reports w]
puts $listing [format "%-16s %-20s %12s %12s %14s" Port Driver "setup SS" "hold FF" "outside (ps)"]
foreach port $eco_ports {
    set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    puts $listing [format "%-16s %-20s %12.1f %12.1f %14s" $port [get_full_name $driver] \
        [get_property $driver slack_max] [get_property $driver slack_min] $port_budget]
}
puts $listing ""
close $listing
foreach port $eco_ports {
    report_checks -to [get_ports $port] -path_delay max -scenes slow -fields {fanout capacitance slew} \
        >> $port_reports
    report_checks -to [get_ports $port] -path_delay min -scenes fast -fields {fanout capacitance slew} \
        >> $port_reports
}

if {$failed} {
    error $message
}
