# ----------------------------------------------------------------------------
# base.sha256
# Final layout of release 1.3
# ----------------------------------------------------------------------------
3492ed4cc5036194a6e9086727e170f823a0ecfdf5f63099e87170c0194f0d3e  build/flow/6_final.def
f75d8301f7af23d9259cf4aa40f339953f1fa4df9a4e2ccde0a878ce34a1fcb9  build/flow/6_final.gds
