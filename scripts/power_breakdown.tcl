# ----------------------------------------------------------------------------
# power_breakdown.tcl
# Power of every instance of the layout under one activity file, with its
# connections, for scripts/power_breakdown.py
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

set database [from_env POWER_DB ""]
set activity [from_env POWER_SAIF ""]
set output   [from_env POWER_INSTANCES instances.tsv]
set corner   [lindex $corners 0]

foreach file [list $database $activity] {
    if {![file exists $file]} {
        puts "BREAKDOWN ERROR no file '$file'"
        exit 1
    }
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc $func_sdc

# As in the idle power check: a routed database is extracted, a placed one
# estimated.
set block [ord::get_db_block]
if {[[$block findNet core_clk] getWire] ne "NULL"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
read_saif -scope [$block getName] $activity
report_power -corner $corner

# One line an instance: name, master, internal, switching and leakage power
# in watts, then each signal pin as name:direction:net.
set sta_corner [sta::find_corner $corner]
set channel [open $output w]
puts $channel "# corner $corner activity $activity database $database"
set count 0
foreach odb_inst [$block getInsts] {
    set name [$odb_inst getName]
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
        puts "BREAKDOWN ERROR instance '$name' not found by the timer"
        exit 1
    }
    set power [sta::instance_power $inst $sta_corner]
    set pins {}
    foreach iterm [$odb_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        lappend pins "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
    }
    puts $channel [join [concat [list $name [[$odb_inst getMaster] getName]] [lrange $power 0 2] $pins] "\t"]
    incr count
}
close $channel
puts "BREAKDOWN DONE $corner $count instances"
