# ----------------------------------------------------------------------------
# scan_swap.tcl
# Flops swapped to their scan twins
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

read_db $results/2_5_pins.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet $scan_enable]

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# The kit's scan flops have the same CLK, D and QN as DFFHQN and DFFLQN but
# two more pins, which swapMaster refuses. Each flop is therefore rebuilt
# under its own name with its nets.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} continue
    set name [$inst getName]
    if {[string match $reset_sync $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the gates it infers low. Shift must
# clock every chain, so a tied test enable moves to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net  [$test getNet]
    if {$net eq "NULL"} {
        $test connect $enable
        incr gates
        continue
    }
    set tied 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        $test disconnect
        $test connect $enable
        incr gates
    }
}

global_connect

# ----------------------------------------------------------------------------
# Report and results
# ----------------------------------------------------------------------------

set listing [open $results/reports/scan_swap.txt w]
puts $listing [format "%-34s %6d" "flops swapped" $swapped]
puts $listing [format "%-34s %6d" "reset synchronizer flops kept" [llength $kept]]
puts $listing [format "%-34s %6d" "clock gates moved to scan_en" $gates]
close $listing

write_db  $results/2_6_scan_swap.odb
write_def $results/2_6_scan_swap.def
