# Scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock at the shift rate
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold shift and the reset bypass on
# Every flop takes its scan input for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers pass rst_n straight through, so the tester controls every core reset.
set_case_analysis 1 [get_ports test_mode]

# Scan port budget
set scan_budget 20.0

# Core reset bound
set reset_bound 25.0

# Ports, derates and crossings
source constraints/common.sdc
