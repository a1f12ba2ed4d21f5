# ----------------------------------------------------------------------------
# rcx.tcl
# Routed parasitics of a DEF by OpenROAD's extractor
# ----------------------------------------------------------------------------

# Runs in openroad, which cannot read the layout tool's databases, so the
# layout comes in as DEF.
set platform $::env(FLOW_HOME)/platforms/asap7

# One Liberty file first, so that rc.tcl's via values are read in kilohm
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance.
source [file dirname [info script]]/rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
