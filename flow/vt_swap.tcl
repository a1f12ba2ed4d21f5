# ----------------------------------------------------------------------------
# vt_swap.tcl
# Higher threshold masters where routed timing allows
# ----------------------------------------------------------------------------

source flow/tech.tcl
source flow/settings.tcl

set started [clock seconds]

# Leakage is reported at TT, whose Liberty only CORNERS brings in.
foreach corner {slow fast typical} {
    if {$corner ni $corners} {
        error "the threshold swap needs the corners slow, fast and typical, not '$corners'"
    }
}

source flow/extraction.tcl
read_routed $results/5_3_eco.odb $results/5_3_eco.spef

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cell timing
# ----------------------------------------------------------------------------

proc is_infinite {value} {
    return [string match -nocase *inf* $value]
}

# Worst setup slack of the paths through a cell, "" for a cell on none
proc cell_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[is_infinite $slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Latest output arrival less latest input arrival
proc cell_delay {cell} {
    set latest {input "" output ""}
    foreach pin [get_pins -of_objects $cell] {
        set arrival [get_property $pin arrival_max]
        set side [get_property $pin direction]
        if {[is_infinite $arrival] || ![dict exists $latest $side]} continue
        if {[dict get $latest $side] eq "" || $arrival > [dict get $latest $side]} {
            dict set latest $side $arrival
        }
    }
    if {[dict get $latest input] eq "" || [dict get $latest output] eq ""} {
        return 0.0
    }
    return [expr {[dict get $latest output] - [dict get $latest input]}]
}

proc on_clock_network {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Slew, load and fanout limits, with scan_en free, as sign-off checks the
# nets that case analysis holds too
proc count_limits {file} {
    global scan_enable

    unset_case_analysis [get_ports $scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -scenes slow -violators > $file
    set_case_analysis 0 [get_ports $scan_enable]
    set listing [open $file]
    set text [read $listing]
    close $listing
    set count [regexp -all -line {\(VIOLATED\)\s*$} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$file lists no violation but is not empty"
    }
    return $count
}

proc flavour_of {name} {
    global vt_flavours

    set index 0
    foreach ending $vt_flavours {
        if {[string match *$ending $name]} {
            return $index
        }
        incr index
    }
    return -1
}

# Standard cells of each flavour, taps aside, with their leakage at TT
proc leakage_figures {} {
    global block vt_flavours

    set cells   [lrepeat [llength $vt_flavours] 0]
    set leakage [lrepeat [llength $vt_flavours] 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set flavour [flavour_of [$master getName]]
        if {$flavour < 0 || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set power [sta::instance_power [sta::db_inst_to_sta $inst] typical]
        lset cells $flavour [expr {[lindex $cells $flavour] + 1}]
        lset leakage $flavour [expr {[lindex $leakage $flavour] + [lindex $power 2]}]
    }
    return [dict create cells $cells leakage $leakage total [tcl::mathop::+ {*}$leakage]]
}

proc vt_figures {tag} {
    global results

    report_power -corner typical > $results/reports/vt_power_$tag.txt
    return [dict merge [leakage_figures] [dict create \
        setup_slow [worst_slack -max -scene slow] \
        setup_fast [worst_slack -max -scene fast] \
        hold_fast  [worst_slack -min -scene fast] \
        hold_slow  [worst_slack -min -scene slow] \
        limits     [count_limits $results/reports/vt_limits_$tag.txt]]]
}

set before [vt_figures before]

# ----------------------------------------------------------------------------
# Footprints
# ----------------------------------------------------------------------------

proc box_shape {box} {
    if {[$box isVia]} {
        set layer [[$box getTechVia] getName]
    } else {
        set layer [[$box getTechLayer] getName]
    }
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Outline, pin shapes and routing obstructions of a master. The kit's
# flavours differ only in their implant layers, which the router ignores.
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_shape $box]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        if {![$box isVia] && [[$box getTechLayer] getType] ni {ROUTING CUT}} continue
        lappend obstructions [box_shape $box]
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [lsort -index 0 $pins] [lsort $obstructions]]
}

# Master of the next flavour up, or "" where the kit has none or bars it.
# One that differs in outline or pins would need new wiring, and stops the
# stage.
set next_masters [dict create]
proc next_flavour {master} {
    global db vt_flavours next_masters

    set name [$master getName]
    if {[dict exists $next_masters $name]} {
        return [dict get $next_masters $name]
    }
    set flavour [flavour_of $name]
    set base [string range $name 0 end-[string length [lindex $vt_flavours $flavour]]]
    set target [$db findMaster $base[lindex $vt_flavours $flavour+1]]
    set usable ""
    if {$target ne "NULL"} {
        if {[footprint $target] ne [footprint $master]} {
            error "[$target getName] differs from $name in outline, pins or obstructions"
        }
        set lib_cells [get_lib_cells -quiet */[$target getName]]
        if {[llength $lib_cells] && ![get_property [lindex $lib_cells 0] dont_use]} {
            set usable $target
        }
    }
    dict set next_masters $name $usable
    return $usable
}

# ----------------------------------------------------------------------------
# Cells that may change flavour
# ----------------------------------------------------------------------------

# Registers, clock gates and cells on a clock network keep their masters, so
# that latency and skew stay as the tree was built. A cell on no timed path
# is kept too, because case analysis may hold it and a held net gets no slew.
set top_flavour [expr {[llength $vt_flavours] - 1}]
set original    [dict create]
set placement   [dict create]
set kept        [dict create]
set eligible    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set placement $name [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set master [$inst getMaster]
    set flavour [flavour_of [$master getName]]
    if {$flavour < 0 || [$master getType] ne "CORE"} continue
    dict set original $name $flavour
    if {$flavour == $top_flavour} continue

    set cell [sta::db_inst_to_sta $inst]
    if {[string match "${spare_prefix}*" $name]} {
        dict incr kept "spare cells"
    } elseif {[get_property $cell is_sequential]} {
        dict incr kept "registers"
    } elseif {[get_property $cell is_clock_gate] || [on_clock_network $cell]} {
        dict incr kept "clock network"
    } elseif {[$inst isDoNotTouch]} {
        dict incr kept "dont_touch"
    } elseif {[cell_slack $cell] eq ""} {
        dict incr kept "on no timed path"
    } else {
        lappend eligible $inst
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Floors of the checks, below which no batch may take the block. A block
# that starts under a margin may get no worse.
set setup_floor [expr {min($vt_setup_margin, [dict get $before setup_slow])}]
set hold_floor  [expr {min($hold_margin, [dict get $before hold_fast])}]
set slew_floor  [expr {min($slew_margin / 100.0, [sta::max_slew_check_slack_limit])}]
set cap_floor   [expr {min($cap_margin / 100.0, [sta::max_capacitance_check_slack_limit])}]

# Setup and hold at their floors, and slew and load within the share of
# their limits kept in hand
set timer_calls 0
proc timing_holds {} {
    global setup_floor hold_floor slew_floor cap_floor timer_calls

    incr timer_calls
    return [expr {[worst_slack -max -scene slow] >= $setup_floor
                  && [worst_slack -min -scene fast] >= $hold_floor
                  && [sta::max_slew_check_slack_limit] >= $slew_floor
                  && [sta::max_capacitance_check_slack_limit] >= $cap_floor}]
}

# Cells of a batch on paths under the setup margin
proc under_margin {insts} {
    global vt_setup_margin

    set found {}
    foreach inst $insts {
        set slack [cell_slack [sta::db_inst_to_sta $inst]]
        if {$slack ne "" && $slack < $vt_setup_margin} {
            lappend found $inst
        }
    }
    return $found
}

# A block that started under the setup margin holds only where no swapped
# cell is left on a path under it.
proc batch_holds {insts} {
    global setup_floor vt_setup_margin

    if {![timing_holds]} {
        return 0
    }
    return [expr {$setup_floor >= $vt_setup_margin || ![llength [under_margin $insts]]}]
}

proc swap_masters {pairs} {
    foreach {inst master} $pairs {
        if {![$inst swapMaster $master]} {
            error "[$inst getName] refused master [$master getName]"
        }
    }
}

proc swap_up {insts} {
    set pairs {}
    foreach inst $insts {
        lappend pairs $inst [next_flavour [$inst getMaster]]
    }
    set back {}
    foreach inst $insts {
        lappend back $inst [$inst getMaster]
    }
    swap_masters $pairs
    return $back
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Each step moves the cells of one flavour to the next, most slack first,
# and the lowest flavour goes first because its leakage is by far the
# highest. A batch that fails the checks gives back its cells that are now
# on paths under the margin, and keeps the rest if that holds. Otherwise it
# is undone. What failed is split in halves, down to single cells, and the
# batch size follows the last outcome.
#
# Cells of equal slack most likely share their worst path, so a batch
# takes one of them and the others wait for the next.
#
# The delay growth of swapped cells, as a share of their delay, screens out
# cells whose slack could not take it, so that the timer is not asked about
# them. A master's own median is used once it has three samples, and before
# that the tenth percentile of the step.
foreach from [lrange $vt_flavours 0 end-1] to [lrange $vt_flavours 1 end] {
    set step "[lindex [split $from _] end] to [lindex [split $to _] end]"
    set flavour [lsearch -exact $vt_flavours $from]

    set ranked {}
    foreach inst $eligible {
        set master [$inst getMaster]
        if {[flavour_of [$master getName]] != $flavour} continue
        if {[next_flavour $master] eq ""} {
            dict incr kept "no usable master, $step"
            continue
        }
        lappend ranked [list $inst [cell_slack [sta::db_inst_to_sta $inst]]]
    }
    set queue [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]

    set growth [dict create]
    set size   $vt_batch
    while {[llength $queue]} {
        set chunk [lrange $queue 0 $size-1]
        set queue [lrange $queue $size end]

        set samples [concat {*}[dict values $growth]]
        set screen_default 0.0
        if {[llength $samples] >= 20} {
            set screen_default [lindex [lsort -real $samples] [expr {[llength $samples] / 10}]]
        }
        set batch    {}
        set delays   [dict create]
        set slacks   [dict create]
        set deferred {}
        foreach inst $chunk {
            set cell   [sta::db_inst_to_sta $inst]
            set slack  [cell_slack $cell]
            set delay  [cell_delay $cell]
            set master [[$inst getMaster] getName]
            set screen $screen_default
            if {[dict exists $growth $master] && [llength [dict get $growth $master]] >= 3} {
                set screen [median [dict get $growth $master]]
            }
            if {$slack eq "" || $slack - $screen * $delay < $vt_setup_margin} {
                dict incr kept "no slack, $step"
                continue
            }
            set key [format %.2f $slack]
            if {[dict exists $slacks $key]} {
                lappend deferred $inst
                continue
            }
            dict set slacks $key 1
            lappend batch $inst
            dict set delays $inst [list $master $delay]
        }
        set queue [concat $deferred $queue]

        set whole 1
        set stack [list $batch]
        while {[llength $stack]} {
            set batch [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {![llength $batch]} continue

            set back [swap_up $batch]
            if {[batch_holds $batch]} {
                set accepted $batch
            } else {
                set whole 0
                set accepted {}
                set culprits [under_margin $batch]
                if {[llength $culprits] && [llength $culprits] < [llength $batch]} {
                    set rest    {}
                    set undo    {}
                    set restore {}
                    foreach {inst master} $back {
                        if {$inst in $culprits} {
                            lappend undo $inst $master
                        } else {
                            lappend rest $inst
                            lappend restore $inst $master
                        }
                    }
                    swap_masters $undo
                    if {[batch_holds $rest]} {
                        set accepted $rest
                        set batch $culprits
                    } else {
                        swap_masters $restore
                    }
                } else {
                    swap_masters $back
                }
                if {[llength $batch] == 1} {
                    dict incr kept "no slack, $step"
                } else {
                    set half [expr {[llength $batch] / 2}]
                    lappend stack [lrange $batch $half end] [lrange $batch 0 $half-1]
                }
            }

            foreach inst $accepted {
                lassign [dict get $delays $inst] master delay
                if {$delay > 1.0 && (![dict exists $growth $master] || [llength [dict get $growth $master]] < 15)} {
                    dict lappend growth $master [expr {[cell_delay [sta::db_inst_to_sta $inst]] / $delay - 1.0}]
                }
            }
        }
        set size [expr {$whole ? min(2 * $size, $vt_batch) : max($size / 2, 1)}]
    }
    puts "Threshold swap $step done, worst setup slack [format %.1f [worst_slack -max -scene slow]] ps,\
          $timer_calls timer calls"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A swap may change nothing but the master.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $placement $name] || [dict get $placement $name] ne $now} {
        lappend moved $name
    }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $placement]} {
    error "the threshold swap moved, added or removed cells: [lrange $moved 0 9]"
}

# Extraction is unchanged by masters of the same pins, but the parasitics
# are taken from this database, as the final stage does.
write_def $results/5_4_vt.def
extract_routed $results/5_4_vt.def $results/5_4_vt.spef
read_extraction $results/5_4_vt.spef
set after [vt_figures after]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set swaps [dict create]
dict for {name flavour} $original {
    set now [flavour_of [[[$block findInst $name] getMaster] getName]]
    if {$now != $flavour} {
        set pair "[lindex [split [lindex $vt_flavours $flavour] _] end] to [lindex [split [lindex $vt_flavours $now] _] end]"
        dict incr swaps $pair
    }
}

set summary_file $results/reports/vt_swap.txt
set summary [open $summary_file w]
puts $summary [format "%-38s %12s %12s" Figure Before After]
foreach {key label} {
    setup_slow "Worst setup slack, SS (ps)"
    setup_fast "Worst setup slack, FF (ps)"
    hold_fast  "Worst hold slack, FF (ps)"
    hold_slow  "Worst hold slack, SS (ps)"
} {
    puts $summary [format "%-38s %12.1f %12.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $summary [format "%-38s %12d %12d" "Slew, load and fanout violations, SS" \
    [dict get $before limits] [dict get $after limits]]
puts $summary [format "%-38s %12.2f %12.2f" "Standard-cell leakage, TT (uW)" \
    [expr {[dict get $before total] * 1e6}] [expr {[dict get $after total] * 1e6}]]
foreach ending $vt_flavours cells_before [dict get $before cells] cells_after [dict get $after cells] \
        leakage_before [dict get $before leakage] leakage_after [dict get $after leakage] {
    set label [lindex [split $ending _] end]
    puts $summary [format "%-38s %12d %12d" "  $label cells" $cells_before $cells_after]
    puts $summary [format "%-38s %12.2f %12.2f" "  $label leakage, TT (uW)" \
        [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
}
puts $summary ""
puts $summary [format "%-38s %12s" Swap Cells]
foreach pair [lsort [dict keys $swaps]] {
    puts $summary [format "%-38s %12d" $pair [dict get $swaps $pair]]
}
puts $summary ""
puts $summary [format "%-38s %12s" "Kept, below the top flavour" Cells]
foreach reason [lsort [dict keys $kept]] {
    puts $summary [format "%-38s %12d" $reason [dict get $kept $reason]]
}
puts $summary ""
puts $summary [format "%-38s %12d" "Timer calls" $timer_calls]
puts $summary [format "%-38s %12d" "Run time (s)" [expr {[clock seconds] - $started}]]
close $summary

set listing [open $summary_file]
puts [read $listing]
close $listing

# The database is written only once the fresh extraction meets the floors.
if {[dict get $after setup_slow] < $setup_floor || [dict get $after hold_fast] < $hold_floor} {
    error "the threshold swap left setup or hold under its floor, see $summary_file"
}
if {[dict get $after limits] > [dict get $before limits]} {
    error "the threshold swap added limit violations, see $results/reports/vt_limits_after.txt"
}

write_db  $results/5_4_vt.odb
write_def $results/5_4_vt.def
