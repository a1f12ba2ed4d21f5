# ----------------------------------------------------------------------------
# write_netlist.tcl
# Netlist of a layout database without physical-only cells
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

set database [from_env NETLIST_DB ""]
set output   [from_env NETLIST_OUT ""]
if {![file exists $database] || $output eq ""} {
    puts "NETLIST ERROR no database '$database' or no output name"
    exit 1
}
read_db $database

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $output
puts "NETLIST DONE $output"
