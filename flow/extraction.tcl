# ----------------------------------------------------------------------------
# extraction.tcl
# Parasitics and constraints of the routed stages
# ----------------------------------------------------------------------------

# Routed wires are extracted by OpenROAD's extractor, the one sign-off uses,
# in a session of its own on a DEF. The layout tool's extractor read setup
# slack up to 7 ps off sign-off's on the release 1.2 layout.
proc extract_routed {def spef} {
    global results

    set log $results/logs/rcx_[file rootname [file tail $spef]].log
    file mkdir [file dirname $log]
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(EXTRACT_CMD) flow/rcx.tcl > $log 2>@1
}

# The kit has one set of extraction rules, so every corner reads the same
# extraction.
proc read_extraction {spef} {
    global corners

    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The constraints are read after the parasitics, because the port budgets
# count from the register nearest the mean clock arrival, which the
# constraints pick when they are read.
proc read_routed {db spef} {
    global func_sdc

    read_db $db
    set ::clock_tree_built 1
    read_extraction $spef
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

# Timer options of the layout tool
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)/timing.tcl
}
