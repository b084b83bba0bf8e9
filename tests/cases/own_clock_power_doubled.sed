# own-clock-power bad input: the tile clock root buffer clkbuf_0_clk with twice its internal power
s/^clkbuf_0_clk\t.*$/clkbuf_0_clk\tBUFx16f_ASAP7_75t_SL\t2.219793532276526e-05\t6.697091976093361e-6\t3.0790101845923346e-7\t2.9202928317317856e-05/
