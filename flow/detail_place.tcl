# ----------------------------------------------------------------------------
# detail_place.tcl
# Port buffers, repair and legal placement
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/3_2_scan_stitch.odb
read_sdc $func_sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in both modes, and would else keep all its
# loads on the port. It must get a buffer tree for shift.
repair_design -case_ports

# Setup repair may rebuild logic between registers, which keep their names,
# so equivalence is still proved register by register.
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $results/reports/check_placement.txt
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary $results/reports/detail_place.txt
report_design_area                    >  $summary
report_worst_slack -max -digits 1      >> $summary
report_tns -max -digits 1              >> $summary
report_worst_slack -min -digits 1      >> $summary
report_checks -path_delay max -corner slow -group_path_count 10 -format end \
    > $results/reports/detail_place_ends.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} \
    > $results/reports/detail_place_paths.txt

write_db  $results/3_3_detail_place.odb
write_def $results/3_3_detail_place.def

# Logic netlist for the equivalence check, without the physical-only cells
set physical_only {}
foreach master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells $physical_only $results/3_3_detail_place.v
