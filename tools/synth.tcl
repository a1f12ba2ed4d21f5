# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the design with gatesyn
# ----------------------------------------------------------------------------

# Run from the repository root as `gatesyn tools/synth.tcl`. The make include
# passes the settings below through the environment.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top     [setting SYNTH_TOP u3ta]
set sdc     [setting SYNTH_SDC constraints/func.sdc]
set netlist [setting SYNTH_NETLIST build/synth/u3ta.synth.v]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
set threads [setting SYNTH_THREADS 8]
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF). The macro libraries are in ns
# and pF, so they are read last.
set library_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach flavour {RVT LVT SLVT} {
  dict for {group date} $library_dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.$suffix
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source flow/rc.tcl

# ----------------------------------------------------------------------------
# Barred cells
# ----------------------------------------------------------------------------

# The list is shared with layout. Barring ICG* as the platform does would
# refuse the clock gate named below, so the list spares ICGx1_ASAP7_75t_R.
set channel [open flow/dont_use.txt]
set dont_use_cells [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}]
close $channel
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Without SYNTH_FILES the file list is the "files" entry of design.json.
set files [setting SYNTH_FILES ""]
if {$files eq ""} {
  set channel [open design.json]
  set design [read $channel]
  close $channel
  regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> quoted
  set files [regexp -all -inline {[^",\s]+} $quoted]
}
read_rtl -top $top {*}$files
set_reset_inputs [setting SYNTH_RESETS {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so the
# sign-off rtl check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
set_thread_count $threads

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

file mkdir [file dirname $netlist] $reports
synthesize -stages $reports/stages
write_netlist $netlist
write_hints $reports/stages
write_reference $reports/$top.ref.v
report_results > $reports/$top.synth_results.txt
report_cell_usage > $reports/$top.synth_cells.txt
report_checks -path_count 5 > $reports/$top.synth_paths.txt
