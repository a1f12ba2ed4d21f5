# ----------------------------------------------------------------------------
# eco_equiv_prep.tcl
# Flattens one netlist with its registers cut open
# ----------------------------------------------------------------------------

yosys -import
set here [file dirname [info script]]

# Cells
foreach lib $::env(ECO_LOGIC_LIBS) {
    read_liberty -ignore_miss_func $lib
}
foreach lib $::env(ECO_MACRO_LIBS) {
    read_liberty -lib $lib
}
read_verilog $here/eco_equiv_cells.v

# Netlist
read_verilog -defer $::env(ECO_NETLIST)
hierarchy -check -top $::env(ECO_TOP)
flatten
opt_clean

# Registers and macros become ports, matched later by instance name
expose -evert t:eco_cut_flop t:eco_cut_flop_async t:fakeram_256x128 t:fakeregfile_128x64
select -assert-none {t:* t:$* %d}
yosys rename $::env(ECO_TOP) $::env(ECO_SIDE)
write_rtlil $::env(ECO_OUT)
