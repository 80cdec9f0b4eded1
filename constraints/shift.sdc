# Scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock at the shift rate
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the reset bypass on
# The reset synchronizers pass rst_n straight through, so the tester controls every core reset.
set_case_analysis 1 [get_ports test_mode]

# Scan port budget
set scan_budget 20.0

# Core reset bound
set reset_bound 25.0

# Ports, derates and crossings
source constraints/common.sdc

# Scan enable
# scan_en is timed here instead of held at 1, because its change from capture to shift must reach every scan flop and
# clock gate before the next shift edge. The tester pulses both shift clocks together and switches scan_en between
# 1 ns and 6 ns after their edge. The delay is given against both clocks, so that every flop keeps its hold check.
# The 1 ns keeps that check clear of the flops next to the port, because layout never repairs hold on this path
# (the functional constraints hold scan_en at 0), and with 0 ns one of them kept only 0.011 ns.
set_input_delay {*}$core_arrival -max 6.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 1.0 [get_ports scan_en]
set_input_delay {*}$fabric_arrival -max 6.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_arrival -min 1.0 -add_delay [get_ports scan_en]

# Bound the enable by the shift period
# The change must settle within one shift period at every flop and clock gate, whichever clock it has. For this port
# the bound replaces the crossings' bound of one core period, which is meant for synchronizer data and would judge the
# change against the other clock, with the enable tree alone taking about 8 ns.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports scan_en]
