# Crossing registers' RTL names are kept as wires through synthesis
setattr -set keep 1 w:xo_* w:xi_*

# State registers keep their RTL encoding. Recoded to one-hot, a state
# register no longer matches its RTL counterpart bit for bit, which the
# sign-off comparison of netlist and RTL needs.
setattr -set fsm_encoding {"none"} w:*
