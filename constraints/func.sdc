# Functional mode

# Core clock
create_clock -name clk -period 12.82 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold scan and the reset bypass off
# Scan shift and the synchronizer bypass are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the synchronized core reset, never the bypass.
set_case_analysis 0 [get_ports test_mode]

# Scan port budget
# The scan ports carry no data in this mode. Half the core period keeps their paths timed once the chains are stitched.
set scan_budget 6.0

# Core reset bound
set reset_bound 10.0

# Ports, derates and crossings
source constraints/common.sdc
