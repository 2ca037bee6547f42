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

# Leave the test controls' own paths untimed
# Every sign-off mode holds scan_en and test_mode constant (0 in func and mbist, 1 in shift), so no
# path from them is signed off. Timed here, they sent setup repair cloning buffers onto the scan
# enable tree, whose last stage then drove 104 fF over 100 um (396 ps of slew at SS in route-6).
set_false_path -from [get_ports {scan_en test_mode}]
