# Tunduru-L1D scan shift mode

set core_period 10000
set fabric_period 10000

# Core clock at the shift rate
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock at the shift rate, still asynchronous to the core clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

# Shift holds scan enable high, and test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/boundary.sdc
