FREQUENCY NET "pt_clk" 120 MHZ;
FREQUENCY NET "dp_clk" 160 MHZ;
