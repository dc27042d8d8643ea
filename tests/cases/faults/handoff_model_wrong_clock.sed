# deliberate test bug: the timing model times axi_arvalid against clk instead of clk_axi (compare_models)
/pin("axi_arvalid")/,/pin("axi_awready")/s/related_pin : "clk_axi"/related_pin : "clk"/
