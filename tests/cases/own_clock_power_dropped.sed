# own-clock-power bad input: the row of the leaf buffer clkbuf_leaf_3_clk left out
/^clkbuf_leaf_3_clk\t/d
