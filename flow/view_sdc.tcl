# ----------------------------------------------------------------------------
# view_sdc.tcl
# Block constraints of one mode for the router top
# ----------------------------------------------------------------------------

# The block's SDC computes its port delays from the clock arrival of the
# built tree. The top gets them as plain values, written after that.

source flow/tech.tcl
source flow/settings.tcl

set mode  [from_env VIEW_MODE func]
set views [from_env VIEWS_RESULTS build/views]
file mkdir $views

read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

write_sdc -digits 3 $views/u3ta_$mode.sdc
