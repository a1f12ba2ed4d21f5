# ----------------------------------------------------------------------------
# eco_equiv_aig.tcl
# Writes the miter of the two cut netlists as AIGER
# ----------------------------------------------------------------------------

yosys -import

read_rtlil $::env(ECO_GOLDEN)
read_rtlil $::env(ECO_REVISED)
read_verilog $::env(ECO_MITER)
hierarchy -check -top eco_miter
flatten
opt_clean -purge

# Undriven nets become free inputs, which can only add differences
setundef -undriven -expose
aigmap
opt_clean -purge
select -assert-none {t:* t:$_AND_ t:$_NOT_ %d}
write_aiger -zinit -map $::env(ECO_MAP) $::env(ECO_AIG)
stat
