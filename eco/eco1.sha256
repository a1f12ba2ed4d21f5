# ----------------------------------------------------------------------------
# eco1.sha256
# Final layout of release 1.3.1
# ----------------------------------------------------------------------------
f361d187dacc69099c995d1432790b5521f310e0d8e412e4a256f10a665cdd5b  build/eco/flow/6_final.def
9032b0825ecd889c948e5c4338e54ee0febe12f027ba591932f766c1a888f7dd  build/eco/flow/6_final.gds
