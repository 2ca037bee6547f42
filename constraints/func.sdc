# Tunduru-L1D functional mode

set core_period 943
set fabric_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock, asynchronous to the core clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/boundary.sdc
