# ----------------------------------------------------------------------------
# cts.tcl
# laypnr options of the clock tree step
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds
# it, and the bound also holds back its reserve for routing.
lappend tree_options -max_skew $clock_max_skew
