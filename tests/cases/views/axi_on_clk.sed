/pin("s_axi_aw_valid")/,/^    }/s/related_pin : "axi_clk"/related_pin : "clk"/
