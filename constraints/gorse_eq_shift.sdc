set clk_period 40.0
set ring_clk_period 40.0
set core_input_ns 10.0
set core_output_ns 10.0
set ring_port_ns 10.0
set ring_scan_ns 10.0

# Shift mode: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that its paths to the scan muxes and the clock
# gates' test enables are timed against its 10 ns budget

source constraints/gorse_eq_common.sdc
