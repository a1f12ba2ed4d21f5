# ----------------------------------------------------------------------------
# timing.tcl
# laypnr timer options of the routed stages
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that share one net as switching together,
# and sign-off's OpenSTA times them one arc at a time. On an AO332x1 whose A2
# and A3 share a net that cost 4.6 ps against sign-off.
set_joint_inputs 0
