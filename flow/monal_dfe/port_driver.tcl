# ----------------------------------------------------------------------------
# port_driver.tcl : input transition of the specified port driver
# ----------------------------------------------------------------------------

# BUFx4_ASAP7_75t_R into 6 fF (5 fF of wire and about 1 fF of pin), read
# from the kit's tables with the same transition at its own input, in ps.
# The views take it in place of the driving cell, whose delay the chip adds
# itself, and the view check times the block with it.
set input_transition {
    ss {rise 31.8 fall 28.4}
    tt {rise 20.3 fall 18.4}
    ff {rise 14.5 fall 13.3}
}
