# ----------------------------------------------------------------------------
# views.tcl
# Abstract, netlists and timing model for the router top
# ----------------------------------------------------------------------------

# The stage runs once for each corner, with that corner alone in CORNERS.
# With both corners loaded the fast model can take the slow corner's
# clock-to-output, which would hide hold misses at the top.

source flow/tech.tcl
source flow/settings.tcl

# The flow's settings pin its own thread count, which a shared machine may
# not allow.
set_thread_count [from_env NUM_CORES $threads]

if {[llength $corners] != 1} {
    error "views.tcl needs one corner in CORNERS, not '$corners'"
}
set corner [lindex $corners 0]
set views  [from_env VIEWS_RESULTS build/views]
set work   [from_env VIEWS_WORK ${views}_work]
file mkdir $views $work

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
set view_sdc $work/func_nodrive_$corner.sdc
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
# Abstract and netlists
# ----------------------------------------------------------------------------

# These are the same at every corner, so the slow run writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/u3ta.lef

    # Fill and taps have no logic, so both netlists leave them out, as the
    # final stage's netlist does.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical_only [$master getName]
            }
        }
    }
    set physical_only [lsort -unique $physical_only]
    write_verilog -remove_cells $physical_only $views/u3ta.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $views/u3ta_pg.v
}

# ----------------------------------------------------------------------------
# Figures for the integration notes
# ----------------------------------------------------------------------------

# Outline, pins by edge and layer, supply straps and macros, in um, for the
# tables of the integration notes and the macro list
if {$corner eq "slow"} {
    set block   [ord::get_db_block]
    set micron  [expr {double([$block getDbUnitsPerMicron])}]
    set die     [$block getDieArea]
    set core    [$block getCoreArea]
    set channel [open $work/layout_figures.txt w]
    puts $channel [format "die   %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $micron}}]]
    puts $channel [format "core  %.3f %.3f %.3f %.3f" {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $micron}}]]

    set edges {}
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
                if {[$term getSigType] in {POWER GROUND}} {
                    dict lappend edges "supply [$term getName] $layer" $x
                    continue
                }
                set side [expr {$x <= [$die xMin] / $micron + 1 ? "west" :
                               $x >= [$die xMax] / $micron - 1 ? "east" :
                               $y <= [$die yMin] / $micron + 1 ? "south" : "north"}]
                set along [expr {$side in {west east} ? $y : $x}]
                dict lappend edges "$side [regsub {^([^_]+_[^_\[]+).*} [$term getName] {\1}] $layer" $along
            }
        }
    }
    dict for {key places} $edges {
        set places [lsort -real -unique $places]
        set pitch  0
        if {[llength $places] > 1} {
            set pitch [tcl::mathfunc::min {*}[lmap a [lrange $places 0 end-1] b [lrange $places 1 end] {expr {$b - $a}}]]
        }
        set spread [expr {[llength $places] > 1 ? ([lindex $places end] - [lindex $places 0]) / ([llength $places] - 1) : 0}]
        puts $channel [format "pins  %-24s %4d  %9.3f to %9.3f  pitch %.3f, mean %.3f" $key [llength $places] \
                           [lindex $places 0] [lindex $places end] $pitch $spread]
    }

    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {![$master isBlock]} continue
        set box [$instance getBBox]
        puts $channel [format "macro %-40s %-20s %9.3f %9.3f %s %.3f x %.3f" [$instance getName] [$master getName] \
                           [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [$instance getOrient] \
                           [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
    }
    close $channel
}
