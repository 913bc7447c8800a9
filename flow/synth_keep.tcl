# Crossing registers' RTL names are kept as wires through synthesis
setattr -set keep 1 w:xo_* w:xi_*
