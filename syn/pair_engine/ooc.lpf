FREQUENCY NET "clk" 120 MHZ;
