# ----------------------------------------------------------------------------
# metal_slack.tcl
# Slack of every pin of the routed base
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl
source flow/report.tcl
source flow/extraction.tcl

set eco_work [from_env ECO_WORK build/metal/work]
set_thread_count [from_env NUM_CORES $threads]
file mkdir $eco_work

read_routed $results/6_final.odb $results/6_final.spef

# Setup slack is read at SS and hold at FF, as the stage summary does. Input
# pins are listed too, since a gate can sit on a single load pin.
set listing [open $eco_work/slack.tsv w]
foreach pin [get_pins -hierarchical *] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $listing "[get_full_name $pin]\t$setup\t$hold"
}
close $listing

set summary [open $eco_work/base_summary.txt w]
puts $summary [format "%-8s %-6s %10s" check corner "worst (ps)"]
puts $summary [format "%-8s %-6s %10.1f" setup slow [worst_slack -max -scene slow]]
puts $summary [format "%-8s %-6s %10.1f" hold fast [worst_slack -min -scene fast]]
close $summary
