# ----------------------------------------------------------------------------
# views.tcl
# Abstract and timing model for the router top
# ----------------------------------------------------------------------------

# The stage runs once for each corner, with that corner alone in CORNERS.
# With both corners loaded the fast model can take the slow corner's
# clock-to-output, which would hide hold misses at the top.

source flow/tech.tcl
source flow/settings.tcl

if {[llength $corners] != 1} {
    error "views.tcl needs one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]
set views  [from_env VIEWS_RESULTS build/views]
file mkdir $views

read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Constraints without the input drive
# ----------------------------------------------------------------------------

# The top drives the block's inputs with its own cells, so the drive cell of
# the block constraints is left out of the model. It would otherwise be
# counted into every input arc.
set channel [open $func_sdc]
set lines   [split [read $channel] "\n"]
close $channel
set view_sdc $results/views_$corner.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -corner $corner -library_name u3ta_$corner $views/u3ta_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract is the same at every corner, so the slow run writes it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/u3ta.lef
}
