# ----------------------------------------------------------------------------
# eco2.sha256
# Final layout of release 1.3.2
# ----------------------------------------------------------------------------
6b95bfe7eabdc29a356ab1029f086d92a8ccd91261f7259a3ab6878165c31b66  build/eco2/flow/6_final.def
adcbed5abbfab85e136afd5e6eb0e17098d0b95097584cd548d5ec05d292dbb6  build/eco2/flow/6_final.gds
