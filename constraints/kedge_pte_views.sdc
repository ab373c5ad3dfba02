# timing views for integration: the functional clocks at the revision's period, with drivers, loads
# and port budgets left to the level above, which sets its own
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: scan shift and the scan reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set_propagated_clock [all_clocks]
