s/^create_clock -name clk -period 1111\.0000 /create_clock -name clk -period 1100.0000 /
