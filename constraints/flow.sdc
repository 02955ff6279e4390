# Constraints for placement and routing

source [file join [file dirname [info script]] func.sdc]

# Free the test pins, so that placement times and repairs the scan shift paths beside the functional ones.
# Sign-off holds them again in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# With scan_en free, the one chain that passes between the domains does so through a lockup latch, which the
# shift mode times with one clock on both ports. Here it is only bounded to the capturing period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The chain's crossing into the core domain gets its hold check in the shift mode
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The chain's crossing into the fabric domain is bounded to the fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The chain's crossing into the fabric domain gets its hold check in the shift mode
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
