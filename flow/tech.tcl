# ----------------------------------------------------------------------------
# tech.tcl
# ASAP7 technology, libraries, corners and parasitics
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# fakeram7_256x256 is withdrawn by the new memory release, so it is taken out
# of the platform's list before the design's two shapes are picked.
set macro_lefs [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef]
set withdrawn [lsearch -all -inline -glob $macro_lefs */fakeram7_256x256.lef]
foreach lef $withdrawn {
  set macro_lefs [lsearch -all -inline -not -exact $macro_lefs $lef]
}

set available [lmap lef $macro_lefs {file rootname [file tail $lef]}]
set macros {}
foreach name {fakeram_256x128 fakeregfile_128x64} {
  if {$name ni $available} {
    error "no LEF of macro $name in $platform/lef"
  }
  lappend macros $name
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Corners and timing views
# ----------------------------------------------------------------------------

# The corners default to slow and fast; typical is added through CORNERS.
# The macros ship one Liberty file (labelled typical), read in every corner.
set corner_process {slow SS typical TT fast FF}
set library_dates  {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set corners {slow fast}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners

foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${date}.$suffix
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Barred cells and parasitics
# ----------------------------------------------------------------------------

set channel [open $flow_dir/dont_use.txt]
set dont_use_cells [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
close $channel
set_dont_use $dont_use_cells

source $flow_dir/rc.tcl
