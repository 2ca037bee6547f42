# Tunduru-L1D MBIST mode

set core_period 943
set fabric_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock, asynchronous to the core clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

# Scan shift and the reset bypass are off while the March runs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The MBIST select register holds every wrapper mux on the March controller. Its flop has only an
# inverted output, so 0 on QN is select_q at 1. Functional mode times the register's changes.
set_case_analysis 0 [get_pins {u_mbist.select_q*/QN}]

source constraints/boundary.sdc
