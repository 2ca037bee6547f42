# Tunduru-L1D flow constraints

set core_period 943
set fabric_period 2500

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# Fabric clock, asynchronous to the core clock
create_clock -name hclk -period $fabric_period [get_ports hclk]

source constraints/boundary.sdc

# Test controls as ordinary inputs
# The flow leaves scan_en and test_mode free, unlike every sign-off mode, so that the resizer buffers
# the scan enable tree and repairs hold on the scan paths, which functional case analysis would hide.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
