# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# on-chip variation, and more on the banks, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ring handshake
#
# The two clocks are asynchronous. update_request, update_acknowledge and
# update_report each pass a two-stage synchronizer, and the 128-bit table and
# the {window, count} word are held stable while they are open, so their bits
# only need to arrive within the synchronizer's latency. One period bounds
# every path between the domains, with no hold check.

# ring to compute: table and request, bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# compute to ring: acknowledge, report and {window, count}, bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to compute: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# compute to ring: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
#
# Both resets are asserted asynchronously and released through two-stage
# synchronizers in their own domain, and ring_rst_n also through one on clk,
# so each port only needs a bound to its synchronizers' first stages.

# compute reset into its synchronizer, bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# compute reset: no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# ring reset into its synchronizers, bounded to one period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring reset: no hold check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]

# compute ports
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 356 [get_ports {in_valid in_data*}]
set_input_delay {*}$compute -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$compute -max 356 [get_ports in_ready]
set_output_delay {*}$compute -min 0 [get_ports in_ready]
set_output_delay {*}$compute -max 400 [get_ports {out_valid out_data*}]
set_output_delay {*}$compute -min 0 [get_ports {out_valid out_data*}]

# ring ports
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# scan_en is free and reaches the scan flops and clock gates of both domains,
# so its tree is timed against each clock
set_input_delay {*}$compute -max 356 [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 2000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# scan ports; chains 0 to 204 shift on clk, chain 205 on ring_clk
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 205} {incr chain} {
  lappend compute_scan_in "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$compute -max 356 [get_ports $compute_scan_in]
set_input_delay {*}$compute -min 0 [get_ports $compute_scan_in]
set_output_delay {*}$compute -max 356 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0 [get_ports $compute_scan_out]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[205]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[205]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[205]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[205]}]
