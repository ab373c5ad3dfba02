# stepping C runs the core clock at 90.9 MHz; the functional constraints that follow read it
set ::stepping_clk_period 11.0
