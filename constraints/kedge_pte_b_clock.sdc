# stepping B runs the core clock at 83.3 MHz; the functional constraints that follow read it
set ::stepping_clk_period 12.0
